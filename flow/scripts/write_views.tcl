# Timing model and abstract of the partition for one corner
set corner $::env(VIEW_CORNER)
set views $::env(PARTITION_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

read_liberty $platform/lib/$cell_lib($corner).lib
read_liberty ${sram}_$sram_lib($corner).lib
read_db $::env(VIEW_SOURCE)

# Constraints without the clock port's driver
set ::env(WRITE_VIEWS) 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Extracted parasitics of the final layout, else the placer's estimate; the
# clock is propagated wherever the source has its tree
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* [file tail $::env(VIEW_SOURCE)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name user_demod_$corner $views/user_demod_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/user_demod.lef
}
