# Supplemental weight ECO: the new logic of the patched ctx, mapped alone
yosys -import

set rtl $::env(ECO_RTL)
set out $::env(ECO_DELTA)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $lib
read_slang $rtl/ctx.sv $rtl/bist.sv $rtl/sram_1p_256x64.sv --top ctx
procs
opt_clean

# Logic between the read register and the gain register's input
# It is the input cone of weighted_gain less everything that already feeds
# rd_q, so the frozen logic stays out of the selection.
select -set delta ctx/w:weighted_gain %ci* ctx/w:rd_q %ci* %d
submod -name weight_scale @delta
hierarchy -top weight_scale

# Outputs that reach the register
# submod exports whole buses, and only weighted_product[10:3]
# (weighted_gain) reach the register. Unread bits of rd_q stay unconnected.
splitnets -ports
delete -port w:weighted_product?\[012\]? w:weighted_product?11?
opt_clean -purge
select -assert-count 8 o:weighted_product*
select -assert-count 8 o:*
select -assert-none i:* i:rd_q* %d

# Mapping
synth -top weight_scale
abc -liberty $lib
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $out/ports.txt select -list i:* o:*
tee -o $out/stat.txt stat -liberty $lib
check -assert -mapped
write_verilog -noattr -noexpr $out/weight_scale.v
