Partition sign-off and its ECO
==============================

``signoff run signoff/user_demod.toml`` on the routed partition, first on
flow variant ``base`` (commit e1b4123 and after, 6_final at 23:39) and then
on variant ``eco``, the same database after ``flow/common/eco.tcl``.

The flow's own final report read WNS 0 and worst slack +0.03 ns, but it
times with the nominal extraction. Sign-off extracts with max RC at the slow
corner and min RC at the fast one, and found on ``base``::

    fail setup/func/slow_1p08V_125C: -0.38708 ns, u_ctx/rd_q[6]$_DFFE_PN0P_/Q to
         u_ctx/clear_estimates[2]$_DFFE_PN0P_/D; 10 of 19831 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.060789 ns ... 3 of 19829 endpoints miss
    fail slew/func/slow_1p08V_125C: 34 pins over; worst ... 3.096 ns (at most 2.507)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ...

The ECO reads the sign-off run's own SPEF files, which reproduced its
figures exactly (``worst slack max -0.39``, ``worst slack min -0.06``), adds a
buffer in front of each ``scan_out``, repairs slew, fanout, setup and hold,
and routes the nets of the 980 changed cells again (detailed routing ended
with 0 violations). On ``eco`` sign-off then found hold met at every corner,
slew down to 5 pins and the port buffers in place, but setup worse and 23
antenna violations, because the ECO's hold repair was allowed to break setup
(the inputs' hold buffers on ``bc_hdr`` paths) and it ran no antenna repair
after routing::

    fail setup/func/slow_1p08V_125C: -0.67516 ns (at least 0), bc_hdr to
         u_bc_in/chip_data[44]$_DFF_PN0_/D; 24 of 19831 endpoints miss
    fail nets: 23 nets break an antenna rule: net3130 on Metal4 at
         u_bc_in/header_q$_DFF_PN0_/D (ratio 509.56, at most 200.00) ...

================================  ==========  ==========  ==============
Item                              base        eco         limit
================================  ==========  ==========  ==============
setup WNS, func, slow (ns)        -0.387      -0.675      0
hold WNS, func, fast (ns)         -0.061      met         0
pins over slew, slow              34          5           0
pins over capacitance, slow       2           1           0
ports without a buffer            4           0           0
antenna nets                      0           23          0
LVS                               pass        pass
================================  ==========  ==========  ==============

The ECO script now repairs hold without breaking setup and repairs
antennas after routing, as the flow's routing step does. The round on
``eco`` with that script is variant ``eco2``; its figures are in the run
table when it has run.

Rebuilt from the checkout
-------------------------

The build folder of the runs above was lost with its machine, so the
partition was built again from a clean build folder at commit 123151d (the
flow of the partition is unchanged since), 8 threads, 144 minutes from
synthesis to the final report. ``signoff run signoff/user_demod.toml -D
variant=base --record`` on it::

    fail setup/func/slow_1p08V_125C: -0.19736 ns, u_ctx/address_q[0]$_DFFE_PN0P_/Q to
         u_ctx/clear_estimates[1]$_DFFE_PN0P_/D; 8 of 19831 endpoints miss, by 0.9307 ns in all
    fail hold/func/fast_1p32V_m40C: -0.02664 ns, u_regen/s_difference[66]$_DFFE_PN0P_/Q to
         u_combiner/tree_first[154]$_DFF_PN0_/SCD; 12 of 19829 endpoints miss, by 0.09508 ns in all
    fail hold/shift/fast_1p32V_m40C: the same path
    fail slew/func/slow_1p08V_125C: 32 pins over; worst g_finger[1].u_finger/operand_b[6]$_DFF_PN0_/D
         3.116 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _298_/Y 311 fF (at most 300)
    PASS antenna, routing, lvs (10 of 10), equiv, structure, crossings, placement,
         grid, macros, power, ir, coverage, bench, corners, parasitics

Setup in shift is met; the slew and capacitance misses are the same pins in
both modes. The ECO of this database (``make user_demod-eco``, variant
``eco``, on the sign-off run's SPEF, which read setup -0.20 ns and hold
-0.03 ns as sign-off did) changed or added 900 cells, rerouted 1,682 nets
to 0 violations and then 32 antenna nets to 0 in its repair rounds, in 102
minutes at 4 threads. Its last ``write_sdc`` stopped on an unset variable;
the database and SDC it had written were finished by the flow's report and
GDS steps, and eco.tcl now copies the SDC instead.

The timing, electrical and antenna checks of the sign-off command on the
ECO variant (``signoff run signoff/user_demod.toml -D variant=eco --only
parasitics,corners,slack,electrical,antenna``; a partial run, so no
sign-off)::

    fail setup/func/slow_1p08V_125C: -0.37153 ns, u_ctx/rd_q[1]$_DFFE_PN0P_/Q to
         u_ctx/clear_estimates[4]$_DFFE_PN0P_/D; 7 of 19831 endpoints miss, by 1.274 ns in all
    hold: met at every corner (worst +0.041 ns)
    electrical: slew, capacitance and fanout met; antenna: none

The ECO removes the hold, slew and capacitance misses but leaves setup
worse on the context block's read-to-clear path, which is the worst setup
path of every routed partition so far (``u_ctx/rd_q`` or ``u_ctx/address_q``
to ``u_ctx/clear_estimates``). The full sign-off run was made on ``base``;
the ECO variant has only the checks above.

The full run of ``base`` again, and a second ECO
------------------------------------------------

``signoff run signoff/user_demod.toml -D variant=base -j 4 --record`` was
run again from the start (commit 9eb77df; the variant's layout is the
same). Its figures repeat those above::

    worst slack (ns)   func slow   func fast   shift slow   shift fast
    setup              -0.197      +1.199      +1.414       +3.460
    hold               +0.023      -0.027      +0.023       -0.027

Setup misses on 8 endpoints by 0.93 ns in all (func, slow) and hold on 12
endpoints by 0.095 ns (fast, both modes). LVS (10 of 10), gatesim (24 of
24), rtl, equiv, mutants, ir, power, macros and the others pass; electrical
and size fail as before. DRC: see below.

The worst ECO path of ``eco`` (``u_ctx/rd_q[1]`` to
``u_ctx/clear_estimates[4]``, -0.372 ns) ran through two ``buf_1`` fanout
buffers that the ECO's ``repair_design`` had added, one of them driving
252 fF in 1.42 ns, and ended in a ``nand2_1`` driving 100 fF: the repair
had met setup by +0.069 ns on the estimated wires of the nets that it
changed, and the detailed route put them elsewhere. A second round on
``eco`` (variant ``eco2``, ``ECO_SETUP_MARGIN = 0.2`` on the sign-off
extraction of ``eco``) started from setup -0.37 ns and hold +0.03 ns,
inserted 6 buffers for 5 fanout violations, resized 11 cells (setup +0.202
ns on the estimate) and inserted 63 hold buffers: 362 cells changed and 648
nets to route again. Its detailed route went from 2,008 to 820, 797, 4 and
0 violations in 38 minutes at 3 threads. The flow's ``repair_antennas``
then found 10 nets and placed 35 diodes, and the next detailed route stopped
on ``DRT-0352`` (input route guides are congested), so no database was
written. eco.tcl now places its own diodes beside the pins that
``check_antennas`` names; the run after that change stopped at the same
point on ``FLW-0940``, since the database keeps bracketed instance names
escaped as the report prints them, and the third run keeps the names.
That third run (commit afd5725, 3 threads) routed the ECO to 0
violations again, found antenna faults at 36 pins on its routes, placed a
diode beside each and routed the 49 nets that they and the legalization
touched: 1,217, 137 and 84 violations in its first three rounds. It was
stopped there, about two hours after it started, so that this session's
records could land; it wrote no database, and ``eco2`` has no sign-off
figures.

The same run was started twice more in the next session (commit efca5f3, 4
threads). The first was stopped in its detailed route when the machine's
memory ran short beside the top's DRC (runs/top_signoff.rst). The second
routed the ECO to 0 violations again (2,008, 820, 797, 4 and 0 in 38
minutes). It found the same 36 antenna pins and started to route the 49 nets
of its diodes. It was stopped there, about 55 minutes in, to give its cores
to the top's detailed routing. Neither run wrote a database.

DRC of the routed partition
---------------------------

In that full run of ``base`` the kit's DRC deck ended for the first time,
after 9,906 s (2.75 hours), with no violation (the context SRAM is a black
box, and density was not checked, as the command notes). The run wrote
runs/signoff.csv. It ended ``SIGNOFF FAIL`` on size, slack and electrical,
which stand open in signoff/pending; its drc and record items failed only
because their pending rows still stood, and those rows are removed.

Third ECO (``eco3``), with unchanged cells held in place
--------------------------------------------------------

eco.tcl now locks every cell that the repairs left as they were while the
new and resized cells are legalized, in the repair step and in each antenna
round (``ECO_LOCK``, default 1), and routes again only the nets of cells
that changed. ``make user_demod-eco FLOW_VARIANT=base ECO_VARIANT=eco3
ECO_SPEF_DIR=build/signoff/user_demod.base/parasitics ECO_SETUP_MARGIN=0.15``
(6 threads, commit 657e5a0 for the script; started twice before and
stopped by a memory watchdog beside the top's DRC, runs/top_signoff.rst)
read setup -0.20 and hold -0.03 ns, as sign-off had. It inserted 28
buffers for slew and fanout, resized 10 cells for setup and inserted 234
hold buffers. 72,508 cells were locked; 282 changed or added cells took
568 nets to route again (the first ECO: 980 cells). The detailed router's
rounds::

    round     0      1      2   3  4
    count 2,095  1,129  1,114   3  0

One antenna round placed diodes at 25 pins and routed 8 nets again; the
second found none.

``signoff run signoff/user_demod.toml -D variant=eco3 -j 4 --only
lock,design,size,structure,equiv,placement,crossings,grid,power,parasitics,electrical,slack,clocks,constrained,sdc,exceptions,corners,macros,routing,antenna,ir,lvs
--out build/signoff/user_demod.eco3`` (commit be8f5e1):

- slack: hold met at every corner and in both modes (fast +0.072 ns, slow
  +0.236 ns); recovery met; setup met everywhere but at the slow corner in
  ``func``: -0.454 ns on 7 endpoints, ``u_ctx/rd_q[1]`` to
  ``u_ctx/clear_estimates[4]``. On that path a ``buf_1`` that the ECO's
  fanout repair added (``fanout12644``) drives 250 fF with a slew of
  1.56 ns, and the last ``nand2_1`` drives 100 fF.
- electrical: no pin over a slew, capacitance or fanout limit; the item
  failed only because the pending row ``user_demod:electrical`` still
  stood.
- antenna: 0 nets. LVS: pass (283,485 instances, 72,699 nets). Routing,
  equiv, IR (VDD 0.087%, VSS 0.073%), clocks, grid, power and the rest:
  pass. size stays open (56,561 cells).

So ``eco3`` mends hold and the electrical limits of ``base`` but misses
setup by more (-0.454 against -0.197 ns), on the same context
read-to-clear path.

Fourth ECO (``eco4``): resizing only, on the extraction of ``eco3``
------------------------------------------------------------------

``make user_demod-eco FLOW_VARIANT=eco3 ECO_VARIANT=eco4
ECO_SPEF_DIR=build/signoff/user_demod.eco3/parasitics ECO_SETUP_MARGIN=0.1
"ECO_SETUP_ARGS=-skip_buffering -skip_pin_swap"`` (4 threads, eco.tcl as
committed in d876eda: a cell whose pins changed nets now counts as changed
too). On the sign-off extraction of ``eco3`` it read setup -0.454 ns, as
sign-off had. The setup repair resized 4 cells (estimate +0.116 ns); the
fanout repair added 4 buffers on 2 nets and the hold repair 22 buffers for
its 0.05 ns margin (hold was met). 72,761 cells were locked; 80 changed or
added cells took 187 nets to route again (846, 557, 545, 2 and 0
violations in five rounds); the antenna check after it found nothing.

``signoff run signoff/user_demod.toml -D variant=eco4 -j 6 --only`` (the
same items as for ``eco3``) ``--out build/signoff/user_demod.eco4``:

==========================  ==========  ==========  ==========  ======
item                        base        eco3        eco4        limit
==========================  ==========  ==========  ==========  ======
setup, func slow (ns)       -0.197      -0.454      +0.116      0
setup, func fast (ns)       +1.199      +2.341      +2.341      0
setup, shift slow (ns)      +1.414      +5.521      +5.517      0
hold, func fast (ns)        -0.027      +0.072      +0.080      0
hold, func slow (ns)        +0.023      +0.236      +0.245      0
pins over slew / cap, slow  32 / 2      0 / 0       0 / 0       0
antenna nets                0           0           0           0
LVS, routing                pass        pass        pass
IR VDD / VSS                pass        0.087% /    0.087% /    2%
                                        0.073%      0.073%
==========================  ==========  ==========  ==========  ======

(The shift setup of ``base`` is its worst register path; on ``eco3`` and
``eco4`` the worst shift endpoint is the ``rst_n`` bound.) Every timing and
electrical item of ``eco4`` passes; the run reported slack and electrical
as failed only because the pending rows ``user_demod:slack`` and
``user_demod:electrical`` still stood, and those rows are removed. size
stays open. ``eco4`` has had no full run yet (DRC, bench, gate-level
simulation, RTL, mutants and the record), and the top has not yet been
built on or signed off with its views: the top's figures are on the views
and GDS of ``base``. make signoff now builds ``eco3`` and ``eco4`` and the
top on ``eco4``'s views, and both configurations take ``eco4`` by default.

Fifth ECO (``eco5``): the reset bypass budget
--------------------------------------------

``eco5`` resizes only, on ``eco4``'s extraction, with the reset bypass
budget of constraints/user_demod.reset_budget.sdc (the partition's 3.2 ns
share of the 8.0 ns ``shift`` bound). It resized 206 cells, 179 changed
cells took 250 nets to route again, and two antenna rounds left none. The
flow's estimate of the bypass went from 5.83 to 2.88 ns. Its full run,
``signoff run signoff/user_demod.toml -D variant=eco5 -j 4 --record`` from
the work that later landed as commits 681cc49 to 75f7478, passed lock,
design, size, structure, placement, crossings, equiv, antenna, grid, macros,
electrical (19 of 19), parasitics, corners, slack (39 of 39), coverage, lvs
(10 of 10), power, exceptions, clocks, constrained, sdc, bench (15 of 15)
and ir. Its drc, gatesim, rtl, mutants, levels and record items were still
running when the machine was lost, so the run has no verdict and no record.

Rebuilt on a new machine (commit 75f7478)
-----------------------------------------

The build folder was lost with its machine once more, so ``make signoff
NUM_CORES=8`` started from an empty build folder at commit 75f7478. The
partition's flow took 74 minutes from synthesis to the final report, and
the three ECO rounds followed on the sign-off extraction of the round
before. The figures that each round read at its start, and what it changed:

=========  ===========================  ==============  ==================
Round      Read at start (slow, fast)   Cells changed   Nets routed again
=========  ===========================  ==============  ==================
``eco3``   -0.20 / -0.03 ns (``base``)  682             1,637
``eco4``   -0.41 / +0.06 ns             108             241
``eco5``   -3.39 / +0.05 ns             193             274
=========  ===========================  ==============  ==================

``base`` read exactly what its earlier build had (-0.197 ns on the context
read-to-clear path, 32 slew pins over), so the partition's flow repeats at
eight threads. ``eco5`` reads ``eco4`` with the reset bypass budget
(constraints/user_demod.reset_budget.sdc), so its -3.39 ns is the bypass
against its 3.2 ns share, which the round resizes. It ended with two
antenna rounds (22 pins, then 8). ``eco3`` and ``eco4`` ran at eight
threads here, against six and four in their first runs, and changed 682 and
108 cells against 282 and 80. The full sign-off run of ``eco5`` is the next
step of ``make signoff``; it had not ended when this record was written.

Rebuilt again, and the full run of eco5 (commit 0a49ab5)
--------------------------------------------------------

The machine was replaced again and the build folder was empty. ``make
<eco5 6_final.gds> NUM_CORES=8`` from commit 8d1824c rebuilt ``base`` and
the three rounds in two hours, and each round changed exactly what it had
before (682, 108 and 193 cells), so the partition's flow and its ECO rounds
repeat at eight threads on a new machine.

``signoff run signoff/user_demod.toml --record -j 5`` on ``eco5`` then
passed, in this order: lock, design, size (56,561 of 114,000 cells),
structure, crossings, antenna, placement, equiv, coverage, bench (15 of
15, with ``strobe_stop``'s new stop), grid, electrical (19 of 19),
parasitics, slack (39 of 39), corners, macros, lvs (10 of 10), constrained,
sdc, power, ir and rtl. The run then ended without a verdict: it had been
started in the same process group as the top's flow, and stopping that flow
at 23:46 with a signal to its group stopped the sign-off run too. Mutants,
gatesim, drc with the extra rules, levels and record did not run, and no
figures were recorded. The mutants item ran on its own at 206954f (27 of 30
and 17 of 20, doc/own_sims.rst), and ``--only gatesim -j 4`` on ``eco5`` at
5493676 passed 24 of 24 items in 389 s. drc, levels and record wait for a
full run.

The full run of eco5 with its verdict (commit 8d1824c's layout, run at 0b5bb43)
---------------------------------------------------------------------------------

The layout is the ``eco5`` rebuilt above (its inputs unchanged since
8d1824c). ``signoff run signoff/user_demod.toml --record -j 5``, started in
a session of its own at 02:43 with the top's detailed routing and the weight
ECO beside it, ended after 76 minutes with **SIGNOFF PASS user_demod**: 28
groups passed, and frozen, rebuilt, levels, goals, faults and record are
not applicable. The drc item (862 KLayout rules, the extra rules included)
took 4,538 s from the run's start and passed. Figures from its report:

============================== ======================= ======================
item                           slow (1.08 V, 125 C)    fast (1.32 V, -40 C)
============================== ======================= ======================
setup, func                    +0.118 ns, TNS 0        +2.348 ns
hold, func                     +0.247 ns               +0.070 ns, TNS 0
setup, shift                   +6.517 ns               +7.406 ns
hold, shift                    +0.247 ns               +0.070 ns
recovery / removal, func       +4.276 / +1.275 ns      +6.717 / +0.447 ns
recovery, shift                +4.696 ns               +6.724 ns
output setup / hold, func      +0.780 / +0.537 ns      +1.199 / +0.181 ns
============================== ======================= ======================

* clocks: clock-pin slew 100.1 ps at the typical corner (at most 150),
  port registers within 0.153 ns of the mean (312 registers);
* lvs: 283,209 instances, 72,734 nets and 319 ports compared, no open,
  short or port fault;
* ir: VDD 1.04 mV (0.087%), VSS 0.875 mV (0.073%);
* mutants: 27 of 30 (all) and 17 of 20 (control); gatesim 24 of 24;
  bench 15 of 15; electrical 19 of 19; slack 39 of 39;
* figures (runs/signoff.csv): 1,289,500 um2 of cells, 3.54 m of wire,
  27.97 mW.

Rebuilt on a third new machine (commit cead094)
-----------------------------------------------

The build folder went with its machine again. ``make
build/orfs/results/ihp-sg13g2/user_demod/eco5/6_final.gds NUM_CORES=8``
from an empty build folder at commit cead094 (the partition's inputs
unchanged since 8d1824c) took 2 hours 25 minutes, with a mutant run and the
strict antenna deck beside it. Each round read and changed exactly what it
had on the two machines before:

=========  ===========================  ==============  ==================
Round      Read at start (slow, fast)   Cells changed   Antenna rounds
=========  ===========================  ==============  ==================
``eco3``   -0.20 / -0.03 ns (``base``)  682             34 pins, then none
``eco4``   -0.41 / +0.06 ns             108             4 pins, then none
``eco5``   -3.39 / +0.05 ns             193             22 pins, then 8
=========  ===========================  ==============  ==================

``scripts/antenna_strict.sh`` on the GDS of ``base`` alone found no marker
(``antenna_strict: 0 markers``), so the 28 markers that the deck gave on the
top's GDS (signoff/pending) do not come from inside the partition.

``signoff run signoff/user_demod.toml --record -j 4`` on this rebuilt
``eco5``, started at commit 73f26d4 beside the top's flow and the weight
ECO's full run, ended after 87 minutes (drc 4,424 s) with **SIGNOFF PASS
user_demod**: the same 28 groups passed, and every recorded figure equals
the run at 0b5bb43 (setup +0.11817 ns, hold +0.070438 ns, 56,561 cells),
so runs/signoff.csv did not change.
