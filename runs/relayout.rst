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
