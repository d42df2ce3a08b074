Top on one SRAM row
===================

The first routed top, with a row of six SRAMs on each side of the channel,
reached only 4.54:1 and missed setup by 6.2 ns (top_signoff.rst). The plan's
revision puts the twelve SRAMs in one row along the north edge and leaves a
channel of about 370 um with every layer free. We built it together with the
RTL changes that the same reports called for: the residual select as a chain
of one AND-OR link per pair, context access and partition test controls as a
registered chain of drop-point stages, pilot-power reports registered at the
drop points, and the core reset from one synchronizer through two retiming
flops to every region (specification, Chip path and timing budgets, Drop
points, Clocks and resets).

Trial ``row1``: the RTL of commit ba61cd6, the
flow settings of commit 5188ff5 (both lost before they landed, and landed
as daec17f and b7cbd06), partition views of ``eco4``, four threads::

   Outline: die 8458.56 x 1690.92 um (5.002:1, 14.303 mm2), channel 367.7 um, row gap 212.5 um
   Region drop_0: 370 cells in (809.9 1104.9) (1289.9 1224.9) um
   Scan chain 0: pin:u_demod3/scan_out[0] to port:scan_out[0] in clk, 1671 flops

Global placement without the routability mode took about 5 minutes. With it,
the placer counted every tile over a partition as overflowed (59% of the
tiles), ran 29 rounds in 23 minutes and changed nothing (trial ``row0``, old
RTL), so ``GPL_ROUTABILITY_DRIVEN`` is 0.

========================================  =======================  =======================
Stage (slow corner, flow's parasitics)    Setup WNS                Hold WNS
========================================  =======================  =======================
placement, after its repair               -0.098 ns (TNS -0.58)    n/a
clock tree, after post_cts.tcl            -0.024 ns (1 endpoint)   met (2,184 buffers)
global route, after the flow's repairs    +0.26 ns                 -0.13 ns
========================================  =======================  =======================

Global routing ended with no overflow after 20 extra rounds (3.5 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          613133        103090           16.81%             0 /  0 /  0
   Metal3          879622        354173           40.26%             0 /  0 /  0
   Metal4          866623         27521            3.18%             0 /  0 /  0
   Metal5         1355674        323136           23.84%             0 /  0 /  0
   Total          3917078        807922           20.63%             0 /  0 /  0

The floorplan therefore meets both outline goals (14.30 mm2, 5.00:1) and
passes the test that the plan sets for a floorplan at global route: no
overflow, and setup met there. The hold misses left at global route
(-0.13 ns, ``u_sym_merge/slot_data_q``, fed by the partitions' ``sym_data``)
are for the ECO on the routed database.

The placement picture shows ``pass_seq`` and ``rank`` west of the centre
rather than at it, and ``fe_in`` near the west end, about 3 mm from the
``fe_`` pins; the placer follows their connections to the control at the
west end. Setup is met with it, so no region holds them.

Antenna repair at global routing (trial ``ant``)
------------------------------------------------

The flow's antenna repair after detailed routing reroutes every net near its
diodes and reran the whole detailed route in each round, about 30 minutes a
round on ``row1``. Global routing now ends with no overflow, so we tried the
repair there again (``MAX_REPAIR_ANTENNAS_ITER_GRT=3``; it had stopped on a
maze-routing error next to the two-row floorplan's overflow). Trial ``ant``
is the RTL and settings of commit 75f7478 with that one setting,
on views of the rebuilt partition ``base`` after its clock tree, at four
threads::

   [INFO GRT-0012] Found 320 antenna violations.
   [INFO GRT-0012] Found 19 antenna violations.
   ...
   [INFO GRT-0012] Found 0 antenna violations.
   Total          3917078        805389           20.56%             0 /  0 /  0

==============================  ==============  ==============
Stage (slow corner, flow)       ``row1``        ``ant``
==============================  ==============  ==============
global route, overflow          none            none
global route, setup WNS         +0.26 ns        +0.164 ns
global route, hold WNS          -0.13 ns        -0.314 ns
diodes after global route       0               83
detailed route, violations      0               0 (7 rounds)
antenna rounds after routing    killed in 2nd   2 (15, then 9 nets)
==============================  ==============  ==============

Detailed routing reached no violation in seven rounds. The first antenna
round after it found 15 nets and added 36 diodes, and its route ended clean
in five rounds. The second round still found 9 nets, which the flow leaves
as they are. The whole top took 90 minutes from synthesis to the filled
database, against more than two hours for ``row1`` without an end. The
setting is now committed.

Sign-off timing of ``ant``
--------------------------

``signoff run signoff/sic_demod.toml --only
parasitics,slack,electrical,clocks,antenna -D variant=ant -D partition=cts
-j 4`` on the routed ``ant`` (views of the partition ``base`` after its
clock tree, so the partition's own figures are estimates)::

   fail setup/func/slow_1p08V_125C: -1.3497 ns, u_bank_w1_b2/pass_select_q$_DFF_PN0_/Q to
        u_pass_seq/chip_word_q[12]$_DFFE_PN0P_/D; 66 of 15420 endpoints miss, by 29.07 ns in all
   fail hold/func/fast_1p32V_m40C: -0.15704 ns, u_rank/power_q[106]$_DFFE_PN0P_/Q to
        u_rep3/pw_user[1]$_DFF_PN0_/SCD; 106 of 15314 endpoints miss, by 3.773 ns in all
   fail slew/func/slow_1p08V_125C: 524 pins over; worst u_bank_w0_b2/_525_/B 8.241 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 272 pins over; worst fanout6057/X 1564 fF (at most 1200)
   fail port_skew/func/slow_1p08V_125C/clk: 0.93805 ns (at most 0.5), u_sym_merge/sym_ready[0]

The setup miss is the residual select chain. Each bank's ``a21o_1`` link
drives the 1.4 mm of wire to the next bank unbuffered::

     1  177.0937    1.1169    0.9856    7.5807 ^ u_bank_w1_b2/_370_/X (sg13g2_a21o_1)
     1  416.4135    2.6256    2.1100    9.6907 ^ u_bank_w0_b2/_375_/X (sg13g2_a21o_1)
     1  455.1499    2.8626    2.7151   12.4058 ^ u_bank_w1_b1/_370_/X (sg13g2_a21o_1)

The flow's repairs after global routing read +0.164 ns and saw none of
these loads, so its estimate of the wires between the banks is far below
the sign-off extraction. The same nets make most of the slew and
capacitance misses. The hold misses are the scan inputs of the drop-point
registers of the pilot-power reports. The top of ``make signoff`` (commit
75f7478, views of ``eco5``) shows the same picture in the flow's own final
report: setup -1.52 ns (TNS -26.2 ns), hold -0.33 ns, after detailed routing
with no violation in 32 minutes at eight threads and 17 antenna nets left
after three rounds.

The scripted ECO on the routed database (``make sic_demod-eco``) is the fix
for these classes, since it repairs on the sign-off extraction. On ``ant``
(variant ``antE``, four threads) it read -1.35 and -0.21 ns, buffered 305
nets (276 buffers), resized 21 cells for setup (estimate +0.061 ns), added
280 hold buffers (estimate +0.050 ns), and routed again the 3,718 nets of
its 1,670 changed cells, with 33,910 cells locked.

The same ``--only`` run on ``antE``::

   fail setup/func/slow_1p08V_125C: -3.3301 ns, u_pass_seq/bc_data[20]$_DFFE_PN0P_/Q to
        u_rep1/bc_data[20]$_DFF_PN0_/D; 243 of 15420 endpoints miss, by 210.1 ns in all
   fail recovery/shift/slow_1p08V_125C: -0.025721 ns, rst_n to u_rep0/bc_data[27]$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 723 pins over; worst u_bank_w0_b2/_465_/B 10.92 ns (at most 2.507)
   figures: period_ns=8.4771 setup_slack_ns=-3.3301 hold_slack_ns=0.001892

=======================  ==========  ==========
Item (sign-off)          ``ant``     ``antE``
=======================  ==========  ==========
setup, func slow         -1.350 ns   -3.330 ns
hold, worst corner       -0.198 ns   +0.002 ns
antenna nets             9           0
slew / cap pins, slow    524 / 272   723 / 177
=======================  ==========  ==========

The ECO met hold and the antenna rule but made setup worse, as on the old
floorplan: the broadcast bus from ``pass_seq`` to the first drop point, one
of the nets it routed again, now misses by 3.3 ns, and the chain links
still drive their wires unbuffered (``u_bank_w0_b2/_465_/B`` at 10.9 ns).
Its buffers went where the estimate put them, not on the sign-off routes.
So ``antE`` is not used. The cause to fix next is before routing: the chain
links and the broadcast segments need repeaters that the flow's estimate
sees, for example a maximum wire length or capacitance on those nets in the
top's flow settings, so that the routed top starts near met and the ECO
only finishes it.

Trial rep: repeaters that the estimate sees
-------------------------------------------

At commit 823aafa the top's placement ends with ``repair_design
-max_wire_length 500`` and 30% margins on slew and capacitance, and the setup
repairs keep their buffers (``SKIP_BUFFER_REMOVAL``). Trial ``rep`` ran it on
the views of the partition ``base`` after its clock tree, at four threads.
After placement the repair found 3,018 long wires and inserted 5,768 buffers
in 3,051 nets. A hold margin of 0.3 ns after the tree first put 481 delay
cells on 12,654 endpoints, some on the adder in ``pass_seq``, and global
routing then read -0.51 ns on ``sum_q`` to ``bc_data``; the margin after the
tree went back to 0.05 ns, and 0.2 ns applies only to the repairs after
global routing. Global routing then had no overflow (18 extra rounds), setup
+0.05 ns, hold +0.11 ns and no antenna net. The chain path read +1.04 ns
there, its a21o_1 links now driving repeated wire. Detailed routing ended
with no violation and one antenna round took 9 nets to none.

``signoff run signoff/sic_demod.toml --only
parasitics,slack,electrical,clocks,antenna -D variant=rep -D partition=cts
-j 2``::

   fail setup/func/slow_1p08V_125C: -0.90897 ns, u_pass_seq/read_row$_DFFE_PN0P_/Q to
        u_bank_w1_b2/u_sram_odd/u_mem/B_MEN; 451 of 15419 endpoints miss, by 70.61 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.31483 ns, u_fe_in/fill_data[22]$_DFF_PN0_/Q to scan_out[0]
   fail hold/func/fast_1p32V_m40C: -0.15694 ns, u_sym_merge/slot_data_q[16]$_DFFE_PN0P_/Q to
        u_sym_merge/slot_full_q[2]$_DFFE_PN0P_/SCD; 137 of 15314 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.41918 ns, rst_n to u_cfg_stage2/cfg_wdata[1]$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_w0_b1/u_sram_odd/u_mem/B_DIN[22] 0.5977 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_w0_b1/fanout8275/X 311 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst load_slew17409/X 31 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk: 1.0583 ns (at most 0.5), u_sym_merge/slot_full_q[0]$_DFFE_PN0P_/CLK
   fail slew/func/typ_1p20V_25C: 203.11 ps (at most 150), u_pass_seq/bc_data[40]$_DFFE_PN0P_/CLK; 4 of 6774 pins over
   antenna: no net over the rule

The select chain is met, and slew and capacitance fell from 524 and 272 pins
to one each. The new worst paths have other causes, each read from the
reports:

* ``read_row`` sits in ``pass_seq`` at x = 1,572 um, and the placer put the
  read decode of ``u_bank_w1_b2`` (``_709_``) at 3,364 um, halfway to its
  SRAM at 7,763 um, so its output crossed 4 mm through 13 repeaters to
  ``B_MEN``. The bank's logic had no place of its own.
* The region resets and a select net in ``rank`` run through chains of
  buf_1 and buf_2 from the flow's fanout repair, ten deep (4.7 ns) on
  ``region_rst_n[13]`` and eight deep (3.5 ns) on the select.
* The gated leaf of ``bc_data[40]`` reaches four registers spread over
  1.3 mm.
* Hold at sign-off is 0.27 ns worse than the flow's figure after global
  routing, on scan hops between gated branches.

Commit 99ab0aa answers each: every signal net above 8 loads gets a balanced
tree by recursive bisection after global placement (336 nets, 3,607
buffers, at most 4 levels; flow/sic_demod/fanout_trees.tcl), each bank's
other cells go into a 60 um band under its read registers
(``BANK_LOGIC_DEPTH``), clock wires get repeaters every 500 um before global
routing, and the hold margin after global routing is 0.35 ns. The port skew
at ``u_sym_merge/slot_full_q[0]`` (1.06 ns late against the mean) and the
scan-out path, which carries a 1.3 ns delay cell, have no fix yet.

The top on eco5 with fanout trees and bank bands
------------------------------------------------

The top of ``make signoff`` (variant ``base``, views and GDS of ``eco5``,
eight threads) was built at 99ab0aa. The fanout trees made the repair after
placement fast (2 minutes against 10 on ``rep``), placement read WNS 0, the
tree step inserted 1,938 hold buffers at a 0.05 ns margin, and global
routing had no overflow and no setup miss before its hold repair. That run
also had ``repair_clock_nets -max_wire_length 500`` before global routing.
It chose buf_1 and buf_2 for the clock repeaters, hold read -0.92 ns before
the repair, and the repair at a 0.35 ns margin then stacked delay cells on
``pass_seq``'s adder. The flow read setup -2.07 ns (TNS -12.91 ns) after
global routing, on ``sum_q`` to ``bc_data[40]``, whose capture clock ran
through three of those repeaters with 0.63 ns of slew. The run was stopped
at detailed routing.

Commit 0a49ab5 left the clock wires to the tree builder and set the margin
after global routing to 0.25 ns. The same top, from global routing on:

==========================  ====================  ====================
Flow figure, global route   99ab0aa               0a49ab5
==========================  ====================  ====================
overflow                    none                  none
hold before its repair      -0.92 ns              -0.150 ns
setup after the repairs     -2.07 ns, TNS -12.91  -0.28 ns, TNS -0.69
hold after the repairs      -0.02 ns              +0.19 ns
antenna nets                0                     0 (one diode)
==========================  ====================  ====================

The remaining setup miss at global routing is the same adder, where two
delay cells of the hold repair sit on the path to ``bc_data``, and five
repeaters carry it to the register (-0.28, -0.18, -0.16 and -0.08 ns on
four endpoints).

The routed top on eco5 (commit 0a49ab5's layout)
-------------------------------------------------

Detailed routing of that top was resumed in a new session (``make
sic_demod-final`` with the ``eco5`` views, eight threads, from its saved
global route): 30 rounds left 7 violations and the router then cleared
them; the flow's antenna repair found 58 nets (78 diodes), then 1 (1 diode),
and routed clean after each. The stage took 2.5 hours, most of it in the
reroutes after the antenna rounds. The flow's last report read setup
-0.93 ns and hold -0.20 ns.

``signoff run signoff/sic_demod.toml --only
parasitics,slack,electrical,clocks,antenna --out build/signoff/sic_demod.base
-j 3``:

* antenna: passes (the partition's inputs are not judged, for want of
  ANTENNAGATEAREA in its LEF);
* slack: setup -1.562 ns at the slow corner in func (242 endpoints, TNS
  -89.3 ns); hold -0.162 ns slow, -0.133 ns typical, -0.143 ns fast (2, 7
  and 10 endpoints) in both modes; output setup -0.119 ns on ``scan_out[2]``;
* electrical: 3 pins over the slew limit at the slow corner, the worst
  ``u_bank_w0_b1/u_sram_odd/u_mem/A_BIST_ADDR[0]`` at 0.833 ns against
  0.595, each driven by a ``buf_1`` of the flow's slew repair;
* clocks: 4 clock pins over 150 ps at the typical corner (205.2 ps at
  ``u_rep3/rg_data[23]``); 2 of 90 port registers more than 0.5 ns from the
  mean arrival (``u_sym_merge/sym_ready[0]`` 0.954 ns slow, 0.720 typical,
  0.577 fast).

The setup misses, grouped by start and end (a script over the sign-off
run's own netlist and extraction):

=====  ========  ===============================================================
count  worst ns  path
=====  ========  ===============================================================
32     -1.562    ``u_reg_if/access_addr`` to ``u_reg_if/rdata_q``
7      -1.311    ``u_pass_seq/sum_q`` to ``u_pass_seq/bc_data``
50     -1.146    ``u_fe_in/fill_valid`` to the banks' SRAM pins (B_ADDR, B_DIN, B_MEN, B_WEN)
129    -0.394    ``u_pass_seq/due_row_q`` to ``u_rank/report_q`` and ``power_q``
3      -0.149    ``u_pass_seq/done_seen_q`` to ``u_rank/order_q``
2      -0.119    ``u_fe_in/fill_data`` to ``scan_out``
=====  ========  ===============================================================

The worst three groups start with two ``dlygate4sd3_1`` of the hold repair
(1.6 ns together) on the register's output, ahead of the branch to the
setup-critical logic, and the register-file decode behind ``access_addr``
has ``nand2_1`` and ``nor2_2`` gates with 0.7 to 1.2 ns of slew. The
clock misses are wires: ``rg_data[23]`` hangs on a leaf net whose buffer
stands 1.1 mm away, and the wire from ``wire11480`` to
``clkbuf_leaf_251_clk_regs`` (1.5 mm) reaches that buffer with 0.99 ns of
slew and 0.52 ns of delay, which makes ``sym_ready[0]`` late.

The top on eco5 built again (commit 73f26d4)
--------------------------------------------

The build folder went with its machine, so the top was built again from
synthesis (``make sic_demod-final`` with the ``eco5`` views, eight threads)
at commit 73f26d4, with two changes to its flow. The residual SRAM pairs
now abut in database units, and the floorplan stops on any gap inside a
half of the row (every gap read 0, and 212.5 um at the centre). The antenna
repair after global routing works to 70% of the limit, so that the rounds
after detailed routing, each of which routed the top again, find less.

Global routing ended with no overflow. The antenna repair found 152 nets at
70% of the limit and took them to none with 190 jumpers and 16 diodes, on
top of the 742 diodes beside the gates that the partitions drive. The
flow's report after its repairs:

=====================  ===============  ===============
figure                 this build       commit 0a49ab5
=====================  ===============  ===============
setup WNS, slow        -0.29 ns         -0.28 ns
setup TNS              -0.46 ns         -0.69 ns
hold WNS               -0.04 ns         +0.19 ns
overflow               none             none
=====================  ===============  ===============

The hold repair after global routing (margin 0.25 ns) found 6,986
endpoints and added 14 cells, stopping on RSZ-0064 at -0.036 ns on
``u_rep1/rg_data[76]``. A count over this database's delay cells shows
where the setup misses of the routed top come from. Of its 8,906
``dlygate`` cells, 6,705 sit first on a flop's output. Behind 4,664 of
those lie only scan inputs, behind 828 only functional logic, and behind
1,213 both, where a scan hop's padding delays the flop's logic as well
(u_rank 3,069 of the 6,705, u_pass_seq 1,528, u_fe_in 397). The top's
timing ECO now takes the setup-critical loads of such chains back onto the
flop's own net where their hold slack allows it
(flow/sic_demod/eco_hold_split.tcl). On this global route, at the slow
corner with placement parasitics, it moved 3 loads, none on the worst path;
the routed database with sign-off's extraction is where it is meant to act.

The detailed route of this build took 31 minutes and left 76 antenna
violations. Two rounds of the flow's repair took them to 9 and then 3, each
with a detailed route of its own. The top took 6,232 s from synthesis to
its final report. The repair to 70% after global routing mostly inserted
jumpers (190), which detailed routing did not keep, so it did not cut those
rounds.

Sign-off of the routed build, run at commit 52528b4, with ``signoff run
signoff/sic_demod.toml -D variant=base``. One run was ``--only
parasitics,slack,electrical,clocks,antenna -j 4`` and the other ``--only
drc,lvs -j 2``:

=======================  ==========================  ==========================
item                     this build (73f26d4)        build before (0a49ab5)
=======================  ==========================  ==========================
setup, func slow         -1.198 ns, 54 endpoints     -1.562 ns, 242 endpoints
setup TNS                -12.34 ns                   -89.3 ns
hold, fast               -0.049 ns, 5 endpoints      -0.143 ns
output setup             -0.316 ns (scan_out[1])     -0.119 ns (scan_out[2])
slew pins over           5 (SRAM B_DIN, B_MEN)       3 (SRAM BIST pins)
clock-pin slew, typical  269.5 ps                    205.2 ps
port spread, slow        1.020 ns                    0.954 ns
antenna nets             2 (u_rep0 hold cells)       0
DRC markers              1 (M2.b)                    40 (NBL.c, NBL.d, NW.b1)
LVS                      pass, 11 of 11              pass
=======================  ==========================  ==========================

The worst setup path is still ``u_reg_if/access_addr`` to ``rdata_q``. The
two antenna nets are ``part_rg_data[303]`` and ``part_rg_data[316]`` on
Metal4 (ratios 219.90 and 257.33). The M2.b marker at (6192.96, 1401.71) um
is not yet traced. The stricter antenna deck on this build's GDS did not
finish before the session ended.
