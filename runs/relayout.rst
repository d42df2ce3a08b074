Relayout on the partition's new outline
=======================================

The layouts on the mended RTL (runs/mended_rtl.rst) failed four of the
project's own checks that the layouts before the mends had passed: the
partitions' port budgets and the strict antenna deck on the top ``meco5``,
the partition's outline (55.02% at its floorplan against 54% within one
point), and the RTL half of the four-state check. This record holds the
runs that lay both levels out again with every cause mended.

Causes and mends
----------------

Four-state check
   Icarus rejects ``rtl/ctx.sv`` line 311, a conditional of two state
   constants assigned to the state register without a cast. The line now
   casts it (``state_t'(...)``), as ``regen`` already did. A search of
   rtl/ for a conditional between two upper-case constants found only
   these two lines; Icarus elaborating the whole top (the check's RTL half)
   reported no other. Commit 320d3e2.

Outline
   flow/user_demod/outline.tcl sizes the core from the synthesized
   netlist, where one tie cell drives every tied pin; the floorplan's tie
   fanout repair then gives each tied pin a tie cell of its own (3,351
   ``sg13g2_tiehi``, 24,320 um2), which the outline had left out. It now
   counts a tie cell once for each load. Commit 320d3e2.

Strict antenna deck
   The deck (scripts/antenna_strict.sh) counts a diode only from the metal
   layer that joins it to the gate. On ``meco5`` the partition's own diode
   at an input pin sat up to 17 um from the pin (``u_demod3``'s
   ``bc_data[34]``: diode ``input_diode_27`` at 1110.4, 1029.9 um in the
   partition, pin on Metal2 at 1092.9 um), and the top's Metal2 and Metal3
   runs into the pin counted without it: ratios 172.8 on Metal2 and 256.8
   on Metal3 for ``pass_num[2]``'s gate, 433.5 in all, and 542.5 for
   ``bc_data[34]``'s. The SRAMs' markers (ratios up to 267) have the same
   form: the flow's checker takes the driver's diffusion as protection
   however high the metal that joins it. The top's flow now puts a diode
   on its own side of each partition input pin and of each SRAM input
   driven from 100 um or more (flow/sic_demod/pre_global_route.tcl,
   TOP_SRAM_DIODE_REACH), before global routing, so that the repairs after
   it see their load; a diode that the legalizer can place no nearer than
   60 um to its pin is taken out again. Commit d2c422c.

Port budgets
   The final round ``meco5`` placed no delay cell on the partitions'
   outputs (runs/mended_rtl.rst). The budget step of the new chain runs
   with its outputs (flow/sic_demod/eco_budget_hold.tcl as mended in
   966771c).

Partition
---------

``make release-partition NUM_CORES=8`` from commit 320d3e2, from 15:08 to
17:31 UTC (2 h 23 min), with the top's flow beside it from 15:15:

==========  ========================================================
Step        Figures
==========  ========================================================
floorplan   core 2,064.00 x 1,058.40 um (six rows more), die 2,079.6 x
            1,073.52 um; 60,392 cells of 1,082,945 um2 and the SRAM of
            93,181 um2: 53.84% (``make check-outline``)
base        global route: clk slack -0.075 ns (flow estimate); sign-off
            extraction: setup -0.64 ns, hold -0.03 ns
eco3        701 cells changed or added, 1,727 nets routed again
eco4        109 cells, 196 nets (resizing only; the round read setup
            -0.32 ns at ``u_bc_in/chip_data[62]`` and left +0.093 ns on
            its estimate)
eco5        289 cells, 396 nets (reset tree sized up against
            constraints/user_demod.reset_budget.sdc)
==========  ========================================================

Top base
--------

The top's base is now placed, clocked and routed on the views of the
partition's base after its clock tree (``make sic_demod-base-final``), so
it started at 15:15, while the partition was routed; its final report and
GDS took ``eco5``'s views and GDS at 17:36. Routing took 1 h 44 min (8
threads, beside the partition). Global route: no overflow, 7,257,549 um of
wire; its setup repair strung 26 fanout-one repair buffers in a row in
front of ``u_rank/best_power_q`` (worst -1.40 ns at global route).

Pin diodes: 524 partition input pins and 400 SRAM inputs driven from 100 um
or more got a diode; 212 of the partition pins' diodes landed over 60 um
away and were taken out, so 312 partition pins keep a top-side diode.

Sign-off timing of the base (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=base -j 6`` at 8ed785a's
files):

- func setup -2.789 ns slow on 520 of 15,520 endpoints (``u_rank``,
  ``best_power_q``), +1.585 ns typ, +2.466 ns fast;
- hold -0.006 ns fast on one endpoint (``u_bank_w1_b1/bist_addr_q[0]``);
- shift setup +0.006 ns slow;
- port skew 0.603 ns (``u_sym_merge/sym_ready[1]`` at 5.216 ns, mean
  4.612 ns), clock slew 131 ps;
- 24 slew misses, worst ``u_bank_w0_b1/_519_/Y`` 2.717 ns against 2.507.

The chain before this relayout started from a base at -3.861 ns setup on
608 endpoints (runs/mended_rtl.rst).

Partition sign-off: ``signoff run signoff/user_demod.toml --record -j 4``
at 2892bf0's files on ``eco5``, 17:37 to 18:44 UTC, **SIGNOFF PASS** (28
groups): func setup +0.124 / +1.037 / +1.191 ns (slow / typ / fast), hold
+0.260 / +0.150 / +0.072 ns, shift setup +3.045 ns slow and hold +0.072 ns
fast; 57,037 logic cells, 74,081 placed; DRC 0; LVS 10 of 10; IR drop
0.774 mV; gate simulation 24 of 24; mutants 86.7% and 85.0%; the ``clk``
pin's insertion delay 2.778 ns at the slow corner.

Weight ECO: ``make release-weight`` (3 threads) on the new ``eco5``,
17:46 to 18:28 UTC: 208 instances added, 0.281% of the start
(``check-eco-share`` PASS); its LEF equals ``eco5``'s (``cmp``).

Top ECO rounds
--------------

``neco1`` (``make sic_demod-top-eco`` at 2892bf0's flow, 18:08 to 18:43
UTC): the chain step took out one run of 26 repair buffers (22 endpoints
behind it); the port clock step moved 5 leaf buffers of 17 port registers
onto ``clknet_leaf_26_clk`` and removed 24 of 37 delay cells in their data
cones; the hold-split step took 8 loads off hold chains; the repairs
resized 175 cells and added 14 hold buffers; 369 cells changed or added,
2,559 nets routed again. Two earlier starts stopped in the chain step:
``estimate_parasitics`` and then ``remove_buffers`` ended on GRT-0703 in
the round's incremental global route, so the step now takes the runs out
in the database.

Sign-off timing of ``neco1`` (``--only parasitics,slack,clocks,electrical``
at 2892bf0's files): setup -0.929 ns slow on 65 endpoints
(``u_pass_seq/sum_q[18]`` to ``bc_data[21]``, behind an
``sg13g2_o21ai_1`` with 82.9 fF and 1.26 ns of slew), hold +0.022 ns,
port skew 0.281 ns, clock slew 131 ps, electrical met.

Port budgets on ``neco1`` (``make budget-hold-list``): the list was not
written, since ``u_demod3/pass_ready`` missed its output setup budget by
0.003 ns, which a delay cell cannot mend; the slow corner's output hold
misses reach -0.050 ns (``u_demod3/pw_power[2]``) and ``u_demod1``'s input
hold -0.013 ns (``pass_user[4]``).

Strict antenna deck on the base's GDS (``scripts/antenna_strict.sh``, one
thread, 18:27 to 19:08 UTC): **PASS**, 20 markers, worst cumulative metal
ratio 212.8, none over 220 (``meco5``: 84 markers, 74 over, worst 542.5).
The diodes beside the pins took every partition and SRAM marker, so the
chain has no diode step. The first run of the deck, from 17:40, wrote no
report (klayout read the relative report path from the GDS's folder) and
the script failed on the missing report; the script now makes its output
folder absolute.

Weight ECO sign-off, first build: ``signoff run signoff/user_demod_eco.toml
--record -j 4`` from 18:44 UTC failed parasitics, routing and LVS on one
net: ``u_ctx/weight_scale_fanout_0_net``, the branch that the ECO's split of
the start net ``rd_q[49]`` made, had no wire at all (the ECO's routes had
ended with no violation; its other 28 groups had passed by then, frozen 6 of
6, slack met). The run was stopped at 19:18. flow/user_demod/eco_weight.tcl
now routes again, after each of its routes, any signal net of two or more
pins that has no wire, and stops if one is left; ``make user_demod-weco``
was started again at 19:20.

``neco2`` (0f3b3ab's flow, 19:12 to 19:28 UTC): the slow-pin drivers' step
made 3 drivers stronger and added 5 buffers, the hold-split step took 2
loads off hold chains, and the round only resized for setup. Sign-off
timing (``--only parasitics,slack,clocks,electrical`` at 0f3b3ab's files):
setup -1.036 ns slow on 64 endpoints, the same ``u_pass_seq`` paths, hold
+0.022 ns, port skew 0.281 ns, clock slew 131 ps, electrical met. On the
worst path ``u_pass_seq/_7262_`` (``sg13g2_o21ai_1``) still drives 76 fF,
its spare buffer stands 24 um away and its other load, ``wire3085``,
140 um; ``_7293_`` (``sg13g2_nand2_2``) drives 400 um of wire to
``wire5804``. The buffers beside weak drivers were legalized 20 to 60 um
away in the crowded channel. The budget list was refused again, on the
same 0.003 ns output setup miss of ``u_demod3/pass_ready``.

``neco3`` is a full repair again (buffering allowed), with the slow-pin
drivers' and hold-split steps and a setup margin of 0.5 ns, since ``neco1``'s
full repair read -0.486 ns on its own estimate where sign-off read -0.929
ns on the same paths. Started at 19:33 UTC.

``neco3`` (8b29fea's flow, 19:33 to 19:48 UTC): 50 cells resized, one
buffer and one hold buffer added, 103 cells changed, 247 nets routed again;
the repair's own estimate ended at -0.788 ns on 96 endpoints against its
0.5 ns margin. Sign-off timing (``--only parasitics,slack,clocks,electrical``
at 8d5d8fa's files): setup -0.764 ns slow on 62 endpoints, the same
``u_pass_seq`` sum-to-``bc_data`` paths, hold +0.022 ns, port skew 0.281
ns, clock slew 131 ps, electrical met. The rounds since ``neco1`` gain
little on these paths: their gates drive long wires across a crowded
channel (the top's channel is 22.68 um lower than before, since the
partitions grew six rows), and the fix that remains to be found is in
their placement or buffering, not in sizing.

Port budgets on ``neco3`` (``make budget-hold-list``): refused again on
``u_demod3/pass_ready``'s output setup, -0.003 ns; ``u_demod1``'s input
hold ``pass_user[4]`` -0.013 ns slow and -0.057 ns fast,
``u_demod3/pw_power[2]`` output hold -0.050 ns slow and ``pw_power[5]``
-0.038 ns fast.

Weight ECO, second build (5a26c73's flow, 19:20 to 19:50 UTC): the new
step found the branch net again without a wire, reconnected one of its
pins and routed, and the net still had no wire and no route guide, so the
ECO stopped on FLW-0973, as the step is written to. The third build
(8d5d8fa's flow, from 19:57 UTC) makes such a net again under its own
name inside an incremental global route, as the ECO's other split branches
were made and routed.

Where the missing paths lie on ``neco3`` (cell origins read from its
database): the 72 ``u_pass_seq/sum_q`` registers and the adder and
saturation cells behind them stand at x = 3,104 to 3,958 um (median
3,542), while the 128 ``bc_data`` registers that they feed spread over
x = 1,522 to 4,009 um, median 1,836 um: the placer pulled the broadcast
registers west, towards the partitions' drops, about 1.5 mm from their data
logic. A trial step that would move each failing ``bc_data`` register
beside the driver of its data input (run on ``neco3``'s database with its
sign-off extraction, not committed) found 14 such registers at -0.347 ns
and worse to better, each already within 10 um of that driver: the long
wires lie inside the sum and saturation logic ahead of them (400 um from
``u_pass_seq/_7293_`` to the repair buffer ``wire5804``), so moving the
registers alone shortens nothing. What remains is the placement of that
datapath between ``sum_q`` and the broadcast registers, in the base's
placement or by moving the whole tail of those paths.

Weight ECO, third build (8d5d8fa's flow without the port-net stop that
the same commit added, 19:57 to 20:33 UTC): after the first route the step
found the branch net without a wire again, made it again under its name,
and the route after it gave the net a wire (no FLW-0973); the ECO then
stopped in its first antenna round, right after placing 31 diodes, on a
Tcl error, ``wrong # args: should be "set varName ?newValue?"``, reported at
line 349 of the running script (the loop that locks the placed cells
before legalization). The first build had passed the same round with the
same 31 diodes. The cause is not found yet, and ``weco`` on the new
partition is not built.

``scripts/antenna_strict.sh`` with its output folder given as a relative
path, on the wrong input of ``make check-own-faults``
(tests/cases/antenna_strict_fault, its GDS in another folder), at cab9dc3:
the report was written in the given folder and the script failed on 7
markers, worst ratio 1384.6, as the case expects.

Second layout of the top: the chip path in one box
--------------------------------------------------

The build folder was empty at the start of this round (a new machine), so
every layout below was built again from the committed files.

Partition, built again: ``make release-partition NUM_CORES=8`` from
b5854ac's files (the partition's flow unchanged since 320d3e2), 23:53 to
02:36 UTC. ``signoff run signoff/user_demod.toml --record -j 4`` at
a63ed35's files, 02:37 to 04:04 UTC: **SIGNOFF PASS** (28 groups), with the
same figures as the run at 2892bf0 to the last digit (setup +0.124099 ns
slow, hold +0.071877 ns fast, 57,037 logic cells, 74,081 placed, IR 0.774
mV, gate simulation 24 of 24, mutants 86.7% and 85.0%), so the partition
repeats exactly at eight threads.

Chip path
   ``neco3`` missed on ``u_pass_seq``'s sum to ``bc_data`` because the
   broadcast registers had gone about 1.5 mm west of their data logic
   (above). flow/sic_demod/regions.tcl now takes cycle 4 of the chip path
   (the 64 ``bc_data`` registers and their fan-in inside ``pass_seq`` back
   to registers: the sum and chip-word registers, the subtract-and-saturate
   and header logic, 1,037 cells of 21,446 um2) after global placement,
   compresses their positions, order kept, into a box across the channel
   centred on the sum registers and sized so that the path takes
   PASS_PATH_SHARE (0.2) of it (503 x 213 um at x 3,291 to 3,794 um), holds
   them there and places every other cell again around them
   (``global_placement -skip_initial_place``), before the other regions.
   The requirements' one cycle for subtract-and-saturate and the read
   address's 8 cycles are unchanged; no RTL changed.

Trials on the way, each stopped at placement or global route:

- Box at a share of 0.25, path cells moved onto the cells already there
  (b5854ac): placement met (worst -0.03 ns, ``u_rank/best_power_q[10]``,
  flow estimate; ``bc_data`` at x 3,339 to 3,744 um), but global routing
  ended with 1,198 overflowed resources, all in and above the box (box
  about 85% full), and the repair read -15.03 ns. Stopped.
- ``global_placement -incremental`` around the held path: the placer
  skips placed cells in that mode (GPL-0156) and changed nothing. Stopped.
- Holding the other regions' members (read registers, bank logic, drops)
  with the path: the placer stalled at an overflow of 0.218 and stopped on
  GPL-0305.

Top base with the box (a63ed35's files, ``make sic_demod-base-final`` at
seven threads, 01:21 to 04:12 UTC): placement met (worst 0.00 ns on
``u_rank/best_power_q``, flow estimate; ``bc_data`` at x 3,292 to 3,781
um, sum registers at 3,589 to 3,786 um); global route with no overflow,
setup -1.272 ns on 33 endpoints before the flow's repair; the flow's hold
repair at global route took 28 minutes; detailed routing ran its 30
rounds to 4 violations, and the antenna rounds after it cleared them.

Sign-off timing of the base (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=base -j 3`` at 8b1ccba's
files): setup -4.366 ns slow on 1,180 endpoints; hold -0.161 ns fast (5
endpoints, ``u_bank_w1_b1/rd_even_q[6]`` to ``u_fe_in/fill_data[27]``'s
scan input); port skew 1.155 ns slow (``u_sym_merge/slot_full_q[2]``);
slew over the limit on 30 pins (worst ``u_pass_seq/_6621_/A``, 2.807 ns,
a header-mux net from ``u_fe_in``). The sum-to-``bc_data`` paths now
pass: the worst ``pass_seq`` endpoint has +0.399 ns
(``u_pass_seq/rg_pair_q[119]``). The misses are elsewhere:

- 1,032 ``u_rank`` registers (``order_q``, ``power_q``, ``report_q``)
  behind ``pass_seq``'s ``state_q[0]`` and ``done_seen_q[0]``, the rank's
  step enables, worst -1.268 ns;
- ``u_rank/best_power_q`` (32 endpoints, worst -4.366 ns): the flow's
  setup repair strung 27 fanout-one ``rebuffer`` cells in a row inside the
  compare (about 5 ns), as on the earlier base, and the rest of the path
  runs through 14 wire repeaters (about 2.5 ns): the rank's per-lane
  select logic and its registers lie up to about 3 mm apart along the
  channel, which the placement around the box lengthened;
- ``u_fe_in`` window and code-state registers (about 95 endpoints), and
  two ``u_sym_merge`` registers behind ``dec_ready``.

Weight ECO on the rebuilt ``eco5``: a build with a63ed35's script run
under a wrapper that prints the Tcl error stack (not committed), 02:31 to
03:16 UTC, found the cause of the unwired branch: the setup repair removed
3 buffers (UnbufferMove), and the merge of a removed buffer's net into
``u_ctx/weight_scale_fanout_0_net`` inside the incremental global route
left that net with 0 route guides and four pins (the split gave it two
loads; ``u_combiner/partial_old[128]``'s scan input and a second new cell
came with the merge), so the router gave it no wire. The step that remakes
such a net routed it, and the antenna round that the third build had
stopped in passed with the same 31 diodes: the Tcl error did not come
back with the committed script on the same start, so it came from the
third build's hand-edited copy of the script (three lines taken out),
which no longer exists. Stopped after the antenna round, since the mend
below changes the build.

The ECO's setup repair now runs without buffer removal (8b1ccba), so it
merges no nets. ``make user_demod-weco`` at 8b1ccba, 03:17 to 04:09 UTC:
no net without a wire after the first route (the remaking step found
none), one antenna round (23 diodes), 193 instances added, 0.261% of the
start (``check-eco-share`` PASS).

``neco1`` on the base with the box (``make sic_demod-top-eco
TOP_FINAL=neco1`` at 8b1ccba, 04:13 to 04:48 UTC): the chain step took out
one run of 27 repair buffers (22 failing paths behind it); the port clock
step moved 5 leaf buffers of 17 port registers onto ``clknet_leaf_27_clk``
and removed 65 of 88 delay cells in their data cones; the slow-pin step
and the hold-split step (10 loads) ran; the repair's own estimate ended
at -2.022 ns on 54 endpoints (``u_rank/best_power_q[1]``); 267 cells
changed or added, 1,494 nets routed again.

Sign-off timing of ``neco1`` (``--only parasitics,slack,clocks,electrical``
at 8b1ccba's files): setup -1.907 ns slow on 28 of 15,522 endpoints (20
``u_rank/best_power_q``, 5 ``best_user_q``, 1 ``best_found_q``, 2
``u_bank_w1_b1/rd_even_q``), +1.858 ns typ, +2.578 ns fast; shift setup
+0.595 ns; hold +0.051 ns fast; port skew 0.303 ns; clock slew 146 ps;
slew over the limit on 2 pins (``clone_1_u_rank/u_clock_gate/u_cell/SCE``
3.029 ns, ``wire20764/X`` 2.986 ns). The layout picture
(runs/layout_top_routed.png, drawn from ``neco1``) shows the rank on both
sides of ``pass_seq``: placed again around the box, its cells spread over
about 3 mm of the channel, and each lane's select runs through about
2.5 ns of wire repeaters between its compare logic and its registers.
What remains for the top is the rank's placement, as for the chip path;
the rounds ``neco2`` and ``neco3`` of the Makefile were made for the
earlier base and have not run on this one.

Port budgets on ``neco1`` (``make check-budgets CHECK_SET=frozen
FLOW_VARIANT=neco1 FLAT_TOP_RUN=build/signoff/sic_demod.neco1`` at
8b1ccba's files, with the partition's sign-off run above): FAIL at every mode and corner: func slow worst -0.348 ns (``u_demod3/pw_power[10]`` output hold), with ``u_demod2/sym_valid`` output setup -0.096 ns, ``u_demod1/pass_user[4]`` input hold -0.175 ns, ``u_demod0/pw_user[2]`` output hold -0.167 ns and ``u_demod2/bc_data[11]`` input hold -0.094 ns; func fast worst -0.195 ns (the same pin), with ``u_demod1/sym_ready`` input hold -0.143 ns; shift as func. ``make budget-hold-list`` would refuse its list again, on the output setup miss of ``sym_valid``.

Top on the changed partition, built on ``neco1`` to try the frozen item
again (``make sic_demod-weco TOP_FINAL=neco1``, then ``signoff run
signoff/sic_demod_eco.toml --only frozen -D start=neco1`` at 8b1ccba's
files): the item stopped with "frozen.start is the final layout itself",
as its ``tool:`` row says; ``cmp`` of ``neco1/6_final.odb`` and
``weco/6_final.odb``: equal, and the changed partition's LEF equals
``eco5``'s.

Strict antenna deck on ``neco1``'s GDS (``make check-antenna-strict
CHECK_SET=frozen FLOW_VARIANT=neco1``, one thread, from 04:49 UTC):
running when this commit was made.

Weight ECO sign-off (``signoff run signoff/user_demod_eco.toml --record -j
4`` at 8b1ccba's files, from 04:09 UTC): SIGNOFF FAIL, 26 groups passed (frozen 6 of 6, LVS 10 of 10, DRC 0, routing, parasitics): func setup +0.042 / +1.037 / +1.191 ns (slow / typ / fast), hold +0.074 ns fast, shift setup +3.046 ns, IR 0.774 mV, mutants 86.7% and 85.0%, 74,274 cells placed. Size, equivalence and gate simulation failed at once, on the missing synthesized netlist of the changed RTL (files.synth, ``make eco-synth``, which ``make release-weight`` runs first and which had not been run before the sign-off). After ``make eco-synth``, ``signoff run signoff/user_demod_eco.toml --only size,equiv`` (own ``--out``, 8b1ccba's files) passed both (56,967 of 114,000 cells; equivalence 6 of 6); ``--only gatesim`` (own ``--out``, 05:20 to 05:30 UTC) passed, 24 of 24. Every group has now passed, but in three runs, so the late change has no single run with SIGNOFF PASS yet.

Third build: the ECO chain to ``neco3``
---------------------------------------

The build folder was empty again (a new machine), so every layout below was
built again from the committed files. ``make signoff`` at a631c45 on a clean
checkout had read the top after the late change (``sic_demod_eco``, on
``neco3``) at -1.7754 ns func setup on 24 endpoints, ``u_rank/best_power_q``
first; the rounds ``neco2`` and ``neco3`` had not run on this base before.

Partition and weight ECO, built again at a631c45's files: ``make
release-partition NUM_CORES=8``, 10:55 to 14:01 UTC, beside the top's base;
``signoff run signoff/user_demod.toml --record -j 4``, 14:01 to 15:28 UTC:
**SIGNOFF PASS** (28 groups) with the same figures as at a63ed35 (setup
+0.1241 ns slow, hold +0.071877 ns fast). ``make release-weight``, 14:01 to
14:55 UTC: 193 instances added, 0.261% (``check-eco-share`` PASS), as at
8b1ccba.

Weight ECO sign-off (``signoff run signoff/user_demod_eco.toml --record
-j 3``, 15:05 to 16:35 UTC, at a631c45's files with b30dadc's change to the
top's ECO rules in the tree, which it does not read): **SIGNOFF PASS** (29
groups) in one run: func setup +0.042 ns slow, hold +0.074 ns fast, DRC 0,
LVS 10 of 10, equivalence 6 of 6, gate simulation 24 of 24, mutants
passed, frozen 6 of 6.

Top base and ``neco1``, at a631c45's files: ``make sic_demod-route
FLOW_VARIANT=base PARTITION_VARIANT=base VIEW_STAGE=4_1_cts`` at seven
threads from 11:08 UTC (on the partition base's views after its clock
tree), routed at 14:19; ``make release-top`` then wrote its final report
and GDS on ``eco5``'s views and ran ``neco1`` (14:21 to about 15:00): the
chain step took out one run of 27 buffers, 267 cells changed or added,
1,494 nets routed again, the same counts as at 8b1ccba.

Worst path of ``neco1``, read with openroad on its sign-off extraction
(slow corner, 5% late derates on cells and nets; a report script outside
the repository, -1.83 ns where sign-off read -1.907 ns): from
``u_rank/best_power_q[6]`` through the compare, then 28 repair buffers in a
row, each driving only the next (``u_rank/rebuffer11865``,
``rebuffer11836`` down to ``rebuffer11811``, ``rebuffer11734``), about
0.11 ns each and all within 130 um of each other, about 3.6 ns in all.
They stood in the base too, behind the run that ``neco1``'s chain step took
out, and only ``neco1`` ran that step. So ``neco2`` and ``neco3`` now run
it ahead of their repairs (b30dadc). The ``neco2`` that ``make release-top``
had started at a631c45's rule, without the step, was stopped at 15:06 UTC
before its result, and started again with it. The strict antenna deck on
``neco3``'s GDS (``make check-antenna-strict CHECK_SET=frozen
FLOW_VARIANT=neco3``, one thread, from 15:53 UTC) was running at the last
commit and has no result.

``neco2`` (b30dadc's flow, from 15:07 UTC, after the sign-off extraction
of ``neco1``): the chain step took out the run of 28 buffers (22 failing
paths behind it); the slow-pin step made 3 drivers stronger and added 3
buffers; the repair only resized (25 cells up; its own estimate -1.289 ns
on 54 endpoints); 33 cells changed or added, 687 nets routed again.

``neco3`` (b30dadc's flow, to 15:47 UTC): the chain step found no run; the
full repair with a setup margin of 0.5 ns resized 58 cells and swapped pins
on 37, inserted no buffer, and ended at -0.898 ns on its own estimate; 96
cells changed or added, 551 nets routed again.

Sign-off timing of ``neco3`` (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=neco3 --out
build/signoff/sic_demod.neco3 -j 4`` at b30dadc's files): func setup
-1.3046 ns slow on 24 of 15,522 endpoints, 22.68 ns in all: 16
``u_rank/best_power_q``, 5 ``best_user_q`` and ``best_found_q[3]``, the
select of one lane, and ``u_bank_w1_b1/rd_even_q[26]`` and ``[27]`` at
-0.001 ns behind the SRAM's ``A_DOUT``; every other slack item passed:
func setup +1.859 ns typ and +2.579 ns fast, shift setup +0.837 ns slow,
hold +0.050 ns fast; clocks 16 of 16 passed (port skew 0.300 ns, clock
slew 146 ps) and electrical 19 of 19 (no slew miss left).

The top after the late change: ``make sic_demod-weco`` (the changed
partition's views written one corner a session, the closed top's database
copied, the GDS merged again), then ``signoff run
signoff/sic_demod_eco.toml --only parasitics,slack,clocks,electrical,frozen
-D start=neco3 --out build/signoff/sic_demod_eco.neco3 -j 4`` at b30dadc's
files: the same slack figures on the same 24 endpoints (compared from the
two runs' ``sta.tsv``), clocks and electrical passed, and the frozen item
stopped as its ``tool:`` row says; ``cmp`` of ``neco3/6_final.odb`` and
``weco/6_final.odb``: equal; the changed partition's LEF equals ``eco5``'s.

Port budgets on ``neco3`` (``make check-budgets CHECK_SET=frozen
FLOW_VARIANT=neco3 FLAT_TOP_RUN=build/signoff/sic_demod.neco3`` at
b30dadc's files, with the partition's sign-off run above): FAIL at every
mode and corner; func slow worst -0.348 ns (``u_demod3/pw_power[10]``
output hold), with ``u_demod2/sym_valid`` output setup -0.187 ns,
``u_demod1/pass_user[4]`` input hold -0.175 ns, ``u_demod0/pw_user[2]``
output hold -0.167 ns and ``u_demod2/bc_data[11]`` input hold -0.095 ns;
func fast worst -0.195 ns (the same pin), with ``u_demod1/sym_ready``
input hold -0.142 ns; shift as func, without the output setup miss.

Where the rank's paths lose their time (``neco3``, read as for ``neco1``
above, -1.28 ns there): from ``u_rank/power_q[379]`` the compare runs at
x = 7,297 to 7,345 um, then through 6 wire repeaters west to
``u_rank/_10287_`` and ``_10288_`` at x = 4,658 um, back east through 6 to
``_10289_`` at 7,322 um, west again through 8 to ``_10355_`` at 4,689 um
(the lane's update enable, whose other input comes from the west), and
east through 8 to the select muxes at 7,336 to 7,406 um: four crossings of
2.7 mm, about 5.2 ns of the path's 9.1 ns. Sizing and buffering in an ECO
round do not shorten them. The lane's select logic has to be placed
together, as cycle 4 of the chip path was, which needs the top's base laid
out again: the fourth build below.

Fourth build: the rank in columns
---------------------------------

The top's base was laid out again from its placement, with the rank in
columns of its own (flow/sic_demod/regions.tcl, RANK_* in
flow/sic_demod/config.mk); synthesis, floorplan and the partitions are
those of the third build.

How the rank was spread, read on the third build's placed base
(3_place.odb, a script outside the repository): of u_rank's 8,245 cells
(239,437 um2), the 1,536 ``power_q`` registers stood from x = 866 to 7,554
um (median 5,074 um), the 480 ``report_q`` registers from 3,476 to 5,004
um and the sequencer's registers at 4,300 to 4,600 um. Each lane's power
list is a chain of 24 registers whose ends pull towards the trunk
repeater that feeds it and towards the compare, and the placer stretched
it along the nearly empty channel. The lanes are found by connectivity:
each lane is the fan-in of its ``best_found_q`` inside u_rank, back
through its own state registers (1,555 to 1,604 cells, about 47,500 um2 a
lane); 44 cells reached by more than one lane go with the sequencer.

Placement trials (``make sic_demod-route FLOW_VARIANT=base
PARTITION_VARIANT=base VIEW_STAGE=4_1_cts`` at seven threads; the first
two with regions.tcl edited on 7ad4420 and not committed, the third at
54e9b29), each judged in placement or global routing:

- Four lane columns at 0.72 east of the chip path's box, held locked
  through the placement around the box, positions compressed with their
  order kept: the placer's overflow went from 0.80 to 1.22 and its wire
  length to 17 times the start (not converging), stopped after 2,130
  iterations.
- The same with each lane spread evenly over its column: overflow 0.60 to
  1.01, not converging, stopped. The placer does not converge around cells
  held above its target density.
- The rank in one block between the drop points of ``u_demod2`` and
  ``u_demod3`` (x = 5,534 to 7,060 um), five columns at 0.72, laid after
  the placement around the box, where the placer leaves the channel nearly
  empty (3,758 um2 of other cells in x = 5,540 to 7,160 um): placement
  estimate +0.125 ns (worst ``u_fe_in/open_event`` through pass_seq's
  start to ``u_rank/count_q[4]``, 3.3 mm), no failing endpoint; global
  routing stopped at the end of its stage (GRT-0232) with 110 overflowed
  tiles, about 70 in the channel between ``u_demod2`` and ``u_demod3`` (x
  6,300 to 6,400 um, y 1,080 to 1,116 um), where detailed placement had
  pushed the sequencer column's cells after the repairs, and about 37 at
  the block's north edge.

The build (2313025's flow): lane 0, lane 1, the sequencer, lane 2 from x =
5,534 to 7,143 um, and lane 3 past the drop point of ``u_demod3`` at 7,653
to 8,051 um, lanes at 0.56 of their columns and the sequencer at 0.50,
9,377 um2 of other cells inside the columns. Placement estimate +0.28 ns
(``u_fe_in/windows_q[50]``, local logic), no failing endpoint; global
route without overflow, 7,562,152 um of wire at its first pass, setup
-0.698 ns before the flow's repair and +0.099 ns after it (its own
estimate); detailed routing in 61 minutes to 0 violations (the third
build's took 2 h 18 min). The top's picture at placement (not committed)
shows the rank as one block right of the channel's centre.

Sign-off timing of the base (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=base --out
build/signoff/sic_demod.base_t -j 4``, 2313025's files): setup -1.2142 ns
slow on 2,272 of 15,520 endpoints (TNS 999.5 ns), worst
``u_pass_seq/state_q[0]`` through the rank's step enables to
``u_rank/power_q[824]``; hold -0.166 ns fast on 36 endpoints
(``u_reg_if/access_wdata[19]`` to ``u_cfg_stage0/cfg_wdata[19]``); port
skew 0.860 ns (``u_sym_merge/slot_full_q[2]``); 28 SRAM pins over the slew
limit (worst ``u_bank_w1_b2`` ``B_BIST_DIN[15]``, 0.750 ns); clock slew
172.7 ps at the typical corner on ``u_bank_w1_b1/bist_read_q``. The worst
path: launch at 4.70 ns on the register tree (``clk_regs``), a hold delay
cell of 0.74 ns behind ``state_q[0]``, 3 mm of wire repeaters to the rank,
a weak ``sg13g2_o21ai_1`` (``u_rank/_06091_``) driving a fan-out tree at
1.04 ns of slew, a second hold delay cell of 0.63 ns in front of the D
pin, and capture at 4.04 ns on the rank's gated branch, which hangs on the
partitions' tree (``clk``): the two trees split at the port, so no clock
reconvergence pessimism is removed.

A step that moved the rank's gate onto the register tree was tried on the
base in a session with the sign-off extraction (aee44ba's
``eco_gated_clock.tcl``, script outside the repository around it): tap
``clkbuf_3_7_1_clk_regs``, the rank's registers from 4.491 to 5.441 ns
mean against the register tree's 4.747 ns, worst setup -0.96 ns, TNS
-17.95 ns, 70 failing endpoints, none of them the rank's. It was put in a
round ``neco2`` on ``neco1`` and stopped in that round's repair once
``neco1``'s sign-off met setup without it; the script is taken out
(1b704e9).

``neco1`` (the third build's rule: chain step, port clock, slow-pin
drivers, hold split, full repair with 0.1 ns of margin; ``make
release-top`` from 20:13 UTC): the chain step found no run of repair
buffers (2,275 endpoints under 0 ns, none behind four or more); the port
clock step moved 5 leaf buffers of 17 port registers onto
``clknet_leaf_27_clk`` and removed 37 of 45 delay cells in their data
cones; the slow-pin step made 40 drivers stronger and added 41 buffers,
among them the rank's step-enable drivers (``u_rank/_06091_`` and others
behind fan-out trees); the hold-split step took 10 loads off hold chains;
295 cells changed or added, 1,792 nets routed again. Sign-off timing
(``--out build/signoff/sic_demod.neco1_t``, aee44ba's files): setup
+0.0648 ns, hold +0.0486 ns, port skew 0.3197 ns, electrical 19 of 19; one
clock pin over the slew limit at the typical corner, 166.19 ps on
``u_bank_w1_b1/bist_read_q`` (a register on a level-6 net of the register
tree, 644 um from its driver).

Port budgets on ``neco1`` (``make check-budgets CHECK_SET=frozen
FLOW_VARIANT=neco1 FLAT_TOP_RUN=build/signoff/sic_demod.neco1_t``,
aee44ba's files, with the partition's sign-off run at a631c45's files):
FAIL at every mode and corner on hold only: func slow worst -0.261 ns
(``u_demod1/sym_ready`` input hold), ``u_demod0/rg_data[76]`` output hold
-0.237 ns, ``u_demod2/pass_num[4]`` input hold -0.072 ns,
``u_demod3/pw_power[5]`` output hold -0.004 ns; func fast worst -0.171 ns
on the same pin; every output setup margin positive (worst
``u_demod3/sym_hold`` +0.365 ns). Mean clock arrival at the partitions'
registers 4.284, 4.648, 4.687 and 4.435 ns (0.66 ns apart on the third
build's ``neco3``, 0.40 here). ``make budget-hold-list`` (same files)
wrote 181 pins below 0.05 ns into flow/sic_demod/budget_hold_pins.txt.

``nclk`` (``eco_clock.tcl`` on ``neco1``, 1b704e9's flow): two clock nets
with sinks over 0.2 ns of slew at the slow corner (``bist_read_q`` at
0.209 ns and the clock gate ``u_sym_merge/_849_`` at 0.391 ns), 5
repeaters added. Sign-off timing (``--out build/signoff/sic_demod.nclk_t``,
1b704e9's files): setup +0.0693 ns, hold +0.0486 ns, clocks 16 of 16,
electrical 19 of 19; only the pending row ``sic_demod:slack`` failed, with
nothing under it.

``neco2``, the budget round on ``nclk`` (1b704e9's flow, 20:59 to 21:29
UTC): 181 delay cells on partition pins from budget_hold_pins.txt
(``eco_budget_hold.tcl``, outputs and inputs), the hold-split step (1
load), a repair that only resized; 376 cells changed or added, 1,144 nets
routed again. Sign-off timing (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=neco2 --out
build/signoff/sic_demod.neco2 -j 4``, 1b704e9's files): setup +0.1559 ns,
hold +0.0589 ns, clocks 16 of 16, electrical 19 of 19; the one failing item
was the pending row ``sic_demod:slack`` with nothing under it, which
086f33f takes out.

The top after the late change on ``neco2`` (``make sic_demod-weco``, then
``signoff run signoff/sic_demod_eco.toml --only
parasitics,slack,clocks,electrical,frozen -D start=neco2 --out
build/signoff/sic_demod_eco.neco2 -j 2`` at 086f33f's files): setup
+0.1561 ns, hold +0.0589 ns, clocks 16 of 16, electrical 19 of 19; the
pending row ``sic_demod_eco:slack`` failed with nothing under it and is
taken out; the frozen item stopped as its ``tool:`` row says, with ``cmp``
of ``neco2/6_final.odb`` and ``weco/6_final.odb`` equal and the changed
partition's LEF equal to ``eco5``'s.

Port budgets on ``neco2`` (``make check-budgets CHECK_SET=frozen
FLOW_VARIANT=neco2 FLAT_TOP_RUN=build/signoff/sic_demod.neco2`` at
086f33f's files, the partition's sign-off run at a631c45's files): PASS at
every mode and corner; worst +0.063 ns slow (``u_demod2/bc_data[3]``
input hold) and +0.031 ns fast (``u_demod2/pass_num[4]`` input hold).

The strict antenna deck on the third build's ``neco3`` (``make
check-antenna-strict CHECK_SET=frozen FLOW_VARIANT=neco3``, one thread,
15:53 to 16:34 UTC, b30dadc's files) ended after that session's last
commit: 18 markers, worst cumulative ratio 203.5, none over 220, PASS.

Full sign-off of ``neco2`` (``signoff run signoff/sic_demod.toml --record
-j 8`` at 086f33f's files, 21:33 to about 22:05 UTC): **SIGNOFF PASS**
sic_demod, 30 items passed (frozen, rebuilt, faults and record not
applicable): DRC 3 of 3 (1,143 s), LVS 11 of 11, gate simulation 24 of 24,
IR 2 of 2, mutants 2 of 2 (its notes list the four survivors that
doc/own_sims.rst argues), slack 39 of 39 (setup +0.1559 ns, hold +0.0589
ns), clocks 16 of 16, electrical 19 of 19; its record item wrote
runs/signoff.csv.

Port budgets on the top after the late change (``make check-budgets
CHECK_SET=weight FLAT_TOP_RUN=build/signoff/sic_demod_eco.neco2
FLAT_PARTITION_RUN=build/signoff/user_demod_eco.p`` at 086f33f's files;
the weight ECO's sign-off run folder had no extraction left, so
``signoff run signoff/user_demod_eco.toml --only parasitics --out
build/signoff/user_demod_eco.p`` made one): PASS at every mode and corner,
worst +0.062 ns slow (``u_demod2/bc_data[3]``) and +0.030 ns fast
(``u_demod2/pass_num[4]``), input hold both.

Own checks on ``neco2`` (``make check-flat check-ir check-scan
check-outline CHECK_SET=frozen FLOW_VARIANT=neco2
FLAT_TOP_RUN=build/signoff/sic_demod.neco2``, 90c4738's files, 21:41 to
22:00 UTC), all PASS: flat timing across both levels, func setup +0.055 ns
slow and hold +0.049 ns fast, shift setup +0.375 ns; IR of both levels
13.65 mV VDD and 12.45 mV VSS against 36.0 mV; scan shift through every
chain of both levels; outline 53.84%, channels 40.08 um.

Own wrong inputs and hand-off at 90c4738's files: ``make check-own-faults``
passed (every check rejected its wrong input), and ``make handoff`` wrote
the sets ``frozen/user_demod`` (``eco5``), ``weight/user_demod``
(``weco``), ``frozen/sic_demod`` (``neco2``) and ``weight/sic_demod`` (the
top on ``weco``) with their MANIFEST.txt under build/handoff.

The strict antenna deck on ``neco2`` and on the top after the late change
(``make check-antenna-strict CHECK_SET=frozen FLOW_VARIANT=neco2`` at
1b704e9's files and ``CHECK_SET=weight`` at 086f33f's, one thread each,
21:29 to about 22:10 UTC): FAIL on both, the same 36 markers: 8 over the
allowance of 220, all on one gate inside ``u_demod1`` at x = 3,213.8 um,
43 um below the partition's north edge (cumulative ratio 492.9 from
Metal4 up), the others at 200.3 to 203.8 (gates inside the partitions at x
= 1,068, 5,435 and 7,169 um). The gate lies behind a partition input pin
whose net has no top-side diode within reach. The round ``neco3`` on
``neco2`` (this commit's Makefile) gives the three partition input pins
nearest each marked gate inside a partition a diode on the top's net
beside the pin (``eco_partition_diodes.tcl`` with ECO_DIODE_BLOCK_PINS=3,
as the earlier round ``meco6`` did), from the deck's report on ``neco2``.

Full sign-off of the top after the late change on ``neco2``
(``signoff run signoff/sic_demod_eco.toml --record -D start=neco2 -j 8``
at 90c4738's files, 22:03 to 22:29 UTC): SIGNOFF OPEN, 30 items passed,
the frozen item open as its ``tool:`` row says (rebuilt, faults and
record not applicable): setup +0.1561 ns, hold +0.0589 ns, DRC, LVS 11 of
11, gate simulation, IR and mutants passed.

``neco3`` (3beea27's rule, 22:11 to 22:30 UTC): the diode step read the
report on ``neco2`` (8 marker positions); the three ``u_demod1`` input
pins nearest the marked gate inside it, ``bc_data[41]`` to ``[43]``, 44.5
to 45.4 um from it, got a diode each on the top's net beside the pin; 6
pins of top-level cells that hold markers under the allowance got one too
(9 diodes); the repair only resized; 26 cells changed or added, 65 nets
routed again.

Full sign-off of ``neco3`` (``signoff run signoff/sic_demod.toml --record
-D variant=neco3 -j 8`` at 3beea27's files, 22:30 to about 22:49 UTC):
**SIGNOFF PASS** sic_demod, 30 items passed (frozen, rebuilt, faults and
record not applicable): setup +0.1559 ns slow (+1.553 ns typ, +2.364 ns
fast), shift setup +0.525 ns, hold +0.0589 ns fast, port skew 0.314 ns,
clock slew 143.9 ps at the typical corner, DRC 3 of 3, LVS 11 of 11, gate
simulation 24 of 24, IR 2 of 2, mutants 2 of 2; its record item wrote
runs/signoff.csv. Port budgets on ``neco3`` (``make check-budgets
CHECK_SET=frozen FLOW_VARIANT=neco3 FLAT_TOP_RUN=build/signoff/sic_demod``,
3beea27's files): PASS at every mode and corner, worst +0.063 ns slow and
+0.031 ns fast, the same pins as on ``neco2``.

The strict antenna deck on ``neco3`` as first built (3beea27's rule) and
on the top after the late change built on it (``make
check-antenna-strict``, CHECK_SET frozen and weight, d0ff14b's files, one
thread each, 22:30 to about 23:11 UTC): FAIL on both, 8 markers, all on the
same gate at 492.9; the markers under the allowance were gone. The gate,
found in the partition's own database at the marker's point mapped into
``u_demod1`` (a script outside the repository): the partition's delay
cell ``hold13532`` (``sg13g2_dlygate4sd3_1``), whose input is the port
``bc_data[36]``; the rule's diodes had gone to ``bc_data[41]`` to ``[43]``,
the three pins nearest the marker. The own checks on that ``neco3``
passed (``make check-flat check-ir check-scan CHECK_SET=frozen
FLOW_VARIANT=neco3 FLAT_TOP_RUN=build/signoff/sic_demod``, d0ff14b's
files). The diode step now reads the partition's database
(ECO_DIODE_BLOCK_DB) and gives the diode to the pin of the cells under
the marker; ``neco3`` is built again with it.

``neco3`` built again (076f62f's rule, 23:13 to 23:31 UTC): the diode step
found ``hold13532`` under the marker in ``eco5``'s database and put a
diode beside ``u_demod1/bc_data[36]`` on the top's net, and 6 on top-level
cells with markers under the allowance (7 diodes); the repair only
resized; 24 cells changed or added, 63 nets routed again.

Full sign-off of ``neco3`` (``signoff run signoff/sic_demod.toml --record
-D variant=neco3 -j 8`` at 076f62f's files, 23:32 to about 23:52 UTC):
**SIGNOFF PASS** sic_demod, 30 items passed (frozen, rebuilt, faults and
record not applicable): setup +0.1559 ns slow (+1.553 ns typ, +2.364 ns
fast), shift setup +0.525 ns, hold +0.0555 ns fast, port skew 0.314 ns,
clock slew 143.9 ps, DRC 3 of 3, LVS 11 of 11, gate simulation 24 of 24,
IR 2 of 2, mutants 2 of 2; its record item rewrote runs/signoff.csv.

On ``neco3``, at 076f62f's files: the strict antenna deck (``make
check-antenna-strict``, CHECK_SET frozen and weight, one thread each,
23:32 to about 00:12 UTC) PASS on the top and on the top after the late
change, 0 markers; ``make check-budgets`` PASS at every mode and corner
on both (``FLAT_TOP_RUN=build/signoff/sic_demod``, and for the weight set
``build/signoff/sic_demod_eco`` with ``FLAT_PARTITION_RUN=
build/signoff/user_demod_eco.p``), worst +0.031 ns and +0.030 ns
(``u_demod2/pass_num[4]`` input hold, fast); ``make check-flat check-ir
check-scan CHECK_SET=frozen FLOW_VARIANT=neco3
FLAT_TOP_RUN=build/signoff/sic_demod`` PASS (flat func setup +0.055 ns
slow, hold +0.049 ns fast).

Full sign-off of the top after the late change on ``neco3`` (``make
sic_demod-weco TOP_FINAL=neco3``, then ``signoff run
signoff/sic_demod_eco.toml --record -D start=neco3 -j 8`` at 076f62f's
files, 23:52 to about 00:15 UTC): SIGNOFF OPEN, 30 items passed, the
frozen item open as its ``tool:`` row says (``cmp`` of
``neco3/6_final.odb`` and ``weco/6_final.odb`` equal); setup +0.1561 ns,
hold +0.0555 ns, DRC, LVS, gate simulation, IR and mutants passed; its record
item rewrote runs/signoff.csv.

At 918cb88's files: ``make check-own-faults`` passed (every check
rejected its wrong input), ``make handoff`` wrote the four sets from
``eco5``, ``weco``, ``neco3`` and the top on ``weco``, and ``make
picture-routed FLOW_VARIANT=neco3 PARTITION_VARIANT=eco5`` drew
runs/layout_top_routed.png (the partition's picture unchanged).

Stopped runs of this build: a run of ``signoff/sic_demod_eco.toml`` on
``neco2`` without its DRC item (``--out build/signoff/sic_demod_eco.nodrc``,
90c4738's files), stopped at 22:03 UTC before its verdict once the top's
DRC had taken 19 minutes, and replaced by the full run with DRC above; the
full run of ``signoff/sic_demod_eco.toml --record -D start=neco3`` on the
first ``neco3`` (d0ff14b's files, from 22:50 UTC), stopped at about 23:12
UTC before its verdict, with 23 items passed and the frozen item open,
when ``neco3`` was to be built again.
