Top global routing: the channel and the SRAM rows
=================================================

Flow variants ``base`` and ``gate1`` of the top, after the clock tree.

Global routing of the top did not converge. In variant ``base``, with the
partition's capacity reserve (Metal2 0.65, Metal3 0.5, above 0.15), the
router ran its 30 extra iterations and started over in the repair that
follows, still with overflow. Variant ``gate1`` lowered the reserve to
0.35, 0.25 and 0.1 and still needed extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 5/30

The congestion report after five iterations (capped at 20,000 entries)
places the overflow in the horizontal direction between y = 1,100 and
1,650 um, the two SRAM rows and the 120 um channel between them, and in the
20 um strip between the partitions and SRAM row 1:

=====================  ===========================  ==================
Band (y, um)           Contents                     horizontal overflow
=====================  ===========================  ==================
760 to 1,100           partition tops, 20 um strip   about 4,700
1,100 to 1,300         SRAM row 1                   about 9,500
1,300 to 1,500         channel, row 0's lower edge  about 27,700
1,500 to 1,650         SRAM row 0                   about 13,500
=====================  ===========================  ==================

Of the entries, 14,436 are tiles with no horizontal capacity at all: over
the SRAM rows, where Metal1 to Metal4 are blocked and the macro grid put a
2.2 um Metal5 strap every 10.08 um, and over the partitions, whose abstract
blocks up to Metal5. The long buses (broadcast, regeneration returns, bank
read data) therefore all had to pass the channel.

The next run (variant ``gate2``) spaces the SRAM rows' Metal5 straps 40.32 um
apart, which gives Metal5 back to the buses over the rows as the plan
intended, widens the channel from 120 to 160 um and the strip under row 1
from 20 to 40 um. The die grows by 60 um in height, to a ratio of about
4.85:1.

Variant ``gate3`` (same changes, with the west pins level with the channel
and the top's scan chains stitched along rows instead of columns) cut the
overflow after five iterations from 30,318 (``gate2``) to 10,567 and after
25 to 1,136, but the router then dropped the clock net's non-default rule
and went on into further rounds, still with 1,000 to 4,000 overflow. What is
left lies at the centre of the channel and of SRAM row 1 (x = 3,000 to
5,000 um), where the residual read data, the four partitions' context read
data, the regeneration pairs and the broadcast root all meet the pass
sequencer and ``cfg_bus``::

    bank_data[]         661 overflowed tiles
    cfg_rdata[]         510
    u_pass_seq/rg_pair[] 480
    root_bc_data[]      256

In ``gate1`` and ``gate2`` the scan chains, stitched in columns that spanned
the merge band and the channel, also sent thousands of scan nets across the
partitions (``u_sym_merge/slot_data_q[]`` alone 3,339 entries); stitching
along rows removed them. The next step is to spread that hub along the
channel, or to carry the context read data through the trunk repeaters
instead of straight to the centre; global routing of the top had not
converged when this record was written.

Clock nets at minimum rules: 54 tiles over
------------------------------------------

Flow variant ``base`` at commit 96a1d3c plus the settings of the next commit,
on partition views written after the partition's clock tree.

The congestion report of ``gate3`` after 25 iterations put most of what was
left in a handful of tiles under the SRAMs' and partitions' edges, each with
a usage of about 300 against a capacity of 0 to 2, all on clock root nets
with the tree builder's double-width, double-spacing rule
(``clknet_0_u_bank_w0_b1/_351_`` inside SRAM row 1, ``clknet_0_u_sym_merge/_420_``
at u_demod2's corner, ``clknet_2_0_0_clk_regs``). Signal nets overflowed by 1
to 3 only. ``flow/sic_demod/pre_global_route.tcl`` now takes every net off
its non-default rule before routing (167 nets in this run), and the router's
30 extra iterations ended at::

    Metal2 3, Metal3 6, Metal4 16, Metal5 21, TopMetal1 8
    Total                         2 /  3 / 54      (max H / max V / total)
    [ERROR GRT-0116] Global routing finished with congestion.

All 54 tiles are one track over, between x = 2,765 and 4,788 um: the centre
of the channel and of SRAM row 1, the strip under it and the drop gap
between u_demod1 and u_demod2 (x = 4,209 to 4,249 um). The router may now
finish with such overflow (``-allow_congestion``) and leave it to the
detailed router. The route of this run was taken up from the database that
the stopped router wrote (``make sic_demod-grt-resume``); the flow's repair
block after global routing is skipped because its incremental rerouting
stopped twice on a maze-routing error next to the overflow::

    [ERROR GRT-0183] Net u_bank_w1_b1/_176_: heap underflow during 3D maze routing.   (antenna repair)
    [ERROR GRT-0183] Net u_bank_w0_b1/net4278: heap underflow during 3D maze routing. (after repair_design)

On the global routes the slow corner read setup -9.08 ns, TNS -158.9 ns on
71 endpoints, and hold -2.22 ns. The worst paths end in the pass sequencer,
the register interface and the rank; their nets were routed far longer
than their pins' spread, for instance::

    u_pass_seq/rg_pair[127]   2 pins, half-perimeter 919 um, guides 6,682 um, 0.90 pF on an xor2_1
    u_pass_seq/rg_pair[141]   2 pins, half-perimeter 945 um, guides 6,502 um

The flop of ``rg_pair[127]`` was placed in the drop gap between u_demod1 and
u_demod2 (x = 4,222, y = 984 um), 130 um below the strip where its driver
stands, so the route had to leave the congested gap and come back. After
the tree, after its repair and on the placer's estimate, the worst setup slack
was -0.17 ns (u_reg_if/_296_/GATE).

A trial with the drop gaps between the partitions closed to cells (flow
variant ``gap``, a keep-out over each gap added to ``macros.tcl`` for this run
only) placed the same logic in the strip and the channel instead. It ended
global routing with more overflow (111 tiles against 54) and, on the global
routes, setup -5.27 ns with TNS -2,117 ns (against -9.08 and -158.9) and hold
-1.13 ns, so the gaps stay open to cells. This run also exercised the
flow's own global routing step on the committed settings from the tree
onwards: with ``-allow_congestion`` on the router's incremental routes too
(pre_global_route.tcl), the step ran to its end; without it, a run of
``base`` from its tree had stopped at the power-recovery reroute with
GRT-0116.

Detailed routing of the top
---------------------------

Variant ``base``, from the global routes above, at 6 threads. The detailed
router's violations after each round::

    round     0       3      5      9     10     13    14    15
    count  31,371  2,627  1,888  1,052   727    444   410   361

The report after round 15 places 340 of the 361 between x = 3,600 and
4,200 um and y = 1,100 and 1,200 um: the west half of SRAM w1_b1 and the
strip under it, where the pass sequencer, ``cfg_bus`` and the bank read
data meet. Nearly all are Metal5 shorts between those nets and the VDD and
VSS straps over the SRAM (186 of the 361 name a supply net), with some
Metal4 shorts and Metal5 spacing. Rounds took 4 to 5 minutes each by then,
and the router writes its database only when it stops, so this run was
stopped after two hours. A second run with a limit of 12 rounds, at 8
threads, had come down to 513 violations by its last round when it was
stopped too, since the antenna repair that follows reruns the
detailed router in up to five rounds over the same area. The routed top
comes from a third run of 5 rounds (0 to 4) without antenna repair
(``DETAILED_ROUTE_END_ITERATION`` and ``SKIP_ANTENNA_REPAIR_POST_DRT`` in
config.mk), at 11 threads. It ended at 2,187 violations (2,004 shorts, 167
metal spacing, 16 cut spacing; 1,828 on Metal5, 325 on Metal4, 16 on
TopMetal1 and Via4 each), 1,591 of them within x = 3,500 to 4,300 um and
y = 1,050 to 1,250 um. They stand open in signoff/pending. The flow's own
final report on that database (nominal extraction, not the sign-off's)
reads setup WNS -9.65 ns and TNS -304.9 ns. A partial sign-off run on it
(``signoff run signoff/sic_demod.toml -D variant=base -D partition=base
--only lock,size,structure,placement,macros,grid,antenna``) passed lock,
size, structure, placement, macros and grid, and found 557 nets over the
antenna rule (worst ``bank_data[16]`` on Metal5, ratio 595.6 against 200);
the partition's inputs were not checked for want of ANTENNAGATEAREA in its
LEF. Timing, LVS, DRC and the rest of the top's sign-off have not been run. The cause is the hub's demand for
Metal5 over SRAM row 1; the next floorplan step is to keep the hub's cells
off the strip under the bank pair at the centre, or to give the SRAM
straps over that pair a wider pitch.

Trial: no cells under the window 1 pairs (variant ``strip``)
------------------------------------------------------------

Flow variant ``strip``: the settings of ``base`` with ``STRIP_KEEPOUT = 1``
in ``flow/sic_demod/macros.tcl``, which keeps cells out of the strip under
each window 1 pair and out of the three channels between the partitions
(all of which lie under the pairs), on the views of the routed partition
``base``, from synthesis to global routing at 8 threads. The aim was to
take the hub's cells off the strip under ``u_bank_w1_b1``, from where their
nets crossed SRAM row 1 on Metal5 and TopMetal1.

- After the tree and its repair (``post_cts.tcl``): setup -0.480 ns, TNS
  -9.3 ns on 17 endpoints (``u_reg_if/_296_/GATE``, the register
  interface's clock-gate enable); hold met after 2,042 hold buffers
  (``base``: 1,189).
- The placer filled the drop gap above ``u_demod1`` densely and laid a band
  of cells along the channel above the centre pair; the drop gaps above
  ``u_demod0`` and ``u_demod3`` stayed mostly empty.
- Global routing, 30 extra iterations, ended with more overflow than
  ``base`` (54)::

      Metal3 25, Metal4 102, Metal5 215, TopMetal1 79
      Total                         5 /  3 / 421      (max H / max V / total)

  Of the 413 congested tiles in the final report, all lie within x = 3,500
  to 5,000 um and y = 1,250 to 1,550 um: the channel above the centre pair
  and the upper edge of SRAM row 1. The nets named most are the pass
  sequencer's, ``bank_data[]``, ``root_bc_data[]`` and the rank's.
- On the global routes (the hook ``post_global_route.tcl``): setup -13.20
  ns, TNS -1,750.5 ns, hold -1.49 ns, against -9.08, -158.9 and -2.22 ns
  for ``base``.

The keep-out moved the crowding from the strip into the channel and made
both overflow and timing worse, so it stays off (``STRIP_KEEPOUT`` unset)
and the variant was not routed further.

Taller channel and strip (variant ``wide``)
-------------------------------------------

Flow variant ``wide``: the settings of ``base`` with ``CHANNEL_HEIGHT`` 240
um (was 160) and ``PARTITION_SPACE`` 80 um (was 40), on the views of the
routed partition ``base``, from synthesis to the tree at 6 threads, and with
the flow's repairs after global routing turned on
(``SKIP_INCREMENTAL_REPAIR = 0``). Both rows, the channel and the strip
under row 1 carry the buses east and west (Metal3 and Metal5); the
congestion reports above put the overflow in the horizontal direction
between the partitions' tops and SRAM row 0, and the detailed router's
last faults in the strip under ``u_bank_w1_b1``. The die grows from
8,458.56 x 1,743.84 um to 8,458.56 x 1,864.80 um (+6.9%).

- After the tree and its repair: setup -0.654 ns on the estimate
  (``u_reg_if/_296_/GATE``, as before), hold left at -0.36 ns after 1,825
  hold buffers.
- Global routing, congestion reports every five extra iterations (tiles
  over)::

      iteration      5      10     15    20    25    final
      base       1,680   1,344    870   609   194     54
      wide       1,024     743    609    21    13      0

  and the final report::

      Metal2 12.6%, Metal3 26.5%, Metal4 3.7%, Metal5 19.4%, TopMetal1 0.8%
      Total                         0 /  0 /  0      (max H / max V / total)

  with 6,751,540 um of wire (``base``: 7,571,757 um).
- The flow's repairs after global routing then ran to their end for the
  first time at the top: ``repair_design`` found 64 slew, 28 capacitance
  and 1 fanout violations (87 buffers, 32 cells resized), and
  ``repair_timing`` took setup from -1.114 ns (422 endpoints) to +0.054 ns
  against its 0.05 ns margin. Its hold repair left -0.133 ns (TNS -0.226
  ns). After the hold buffers were legalized, the incremental route ended
  one tile over (GRT-0115), and on its routes three nets read long
  detours: setup -6.18 ns, TNS -12.34 ns, on
  ``u_pass_seq/rg_pair[54]`` (0.91 pF from ``_4017_`` at x = 5,401 um to
  its flop at x = 3,954 um), ``u_cfg_bus/_259_`` (0.74 pF) and
  ``u_demod2/cfg_rdata[21]`` (0.76 pF). Those three are left to the ECO on
  the routed database.
- The step took 23 min 48 s at 6 threads (``base``: 26 min 8 s, without
  the repairs).

The taller channel and strip are the committed settings from this run on.

Detailed routing of ``wide``
----------------------------

Variant ``wide``, from the global routes above, with the committed
settings: at most 31 detailed-routing rounds, then up to three rounds of
the flow's antenna repair, each with its own detailed route, at 8 threads.
The first route ended with no violation after 20 rounds (0 to 19) in about
35 minutes::

    round       0      1      2     3     4     5     6     7     8    9   10   11   12   13..15  16..18  19
    count  27,993  5,739  5,203   460   298   252   213   167   119   81   50   45   45    8       1     0

The flow's antenna repair then found 353 nets over the rule and inserted
1,235 diodes. Legalizing them moved cells, and the detailed route that
followed started again at 36,380 violations (then 3,768, 2,979, 802, 482,
355, 207, 57, 37, 35, 15, 15 and 0); the round after 57 stayed at 70% for
about 40 minutes on a single thread. The second repair round found 79 nets
and inserted 279 diodes, and its detailed route began at 18,747 (1,780,
1,294, 612, 319, 259, 203, 92); the round after 92 again ran on a single
thread for over 15 minutes. The run was stopped there so that the session
could land, so ``wide`` has no database after detailed routing.

So that the top could be signed off in the session, a copy of ``wide``'s
global routes (variant ``wide0``) was routed in detail at 5 threads with
the antenna repair left out (``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the
command line). Its rounds repeated those of ``wide`` above exactly and
ended at no violation after 20 rounds in 1 h 14 min; fill, the final
report and GDS followed. The flow's final report (nominal extraction)
reads setup WNS -4.87 ns and TNS -132.0 ns, and its check finds 353 nets
and 505 pins over the antenna rule. The sign-off figures of ``wide0`` are in
runs/top_signoff.rst.
