Supplemental weight ECO
=======================

The late change scales the supplemental regeneration by ``w/8`` from W1[51:48].
We first gave it a model option (``--weight``) and cases, then ran the bench
on the patched RTL, and then ran the ECO stage as a trial on the routed
partition of variant base, because the final variant eco5 did not exist yet.

Model and bench
---------------

``python3 model/gen_cases.py --weight`` writes tests/cases/eco: the twelve
cases of the frozen design with ``w`` = 8 for every user, and the new cases
``weight_values`` (weights 0, 3, 5, 8, 12 and 15) and ``weight_change``
(writes before the load, in the user's own pass and in its regeneration pass).
Each of the twelve copies gives the same decoder words as the frozen case, so
``w`` = 8 is the frozen design in the model. Run without ``--weight``, the
model disagrees with the weighted expectations in 9,218 of 10,986 words of
``weight_values`` and 2,431 of 7,299 of ``weight_change``, so both cases see
the weight. Generating the frozen cases again left tests/cases unchanged.

At commit 36eaef8 (``make eco-rtl`` first)::

   signoff run signoff/user_demod_eco.toml --only lock,design --out build/signoff/eco_lock -j 2
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   signoff run signoff/user_demod_eco.toml --only design,bench --out build/signoff/eco_bench -j 2
   PASS  bench        15 of 15 items passed, 42 s
   signoff run signoff/user_demod.toml --only design,bench --out build/signoff/frozen_bench -j 2
   PASS  bench        15 of 15 items passed, 41 s

The bench takes twelve runs at most, so the ECO's list drops ``first_window``
and ``reg_reset`` of the frozen list to make room for the two weight cases.
Both still pass on the frozen RTL. The partition's bench runs the whole top
where the partition stands, so this one run covers the workload at both
levels on the patched RTL. The workload gives ``pass_cycles`` 1,808 and
``window_cycles`` 43,624, as before.

The new logic
-------------

``make eco-delta`` selects, in the patched ``ctx``, the input cone of
``weighted_gain`` less everything that feeds ``rd_q``, and maps it alone with
the kit's slow Liberty: 104 cells, 1,050 um2, reading rd_q[51:40] and driving
the eight D pins of ``supp_gain_q``. The ECO adds one sg13g2_buf_2 per read bit
so that each net of the read register gains one load.

First run: setup missed on the new path
---------------------------------------

The first run (working tree before 36eaef8, repair at the flow's 0.05 ns
margin) placed the 116 cells with every start cell locked (largest
displacement 46.5 um from the registers' centre, which lies beside the
context SRAM), routed 132 nets again with no violation left and added two
antenna diodes. The final report then read::

   worst slack max -0.52
   tns max -0.80
   Startpoint: u_ctx/rd_q[50]$_DFFE_PN0P_
   Endpoint: u_ctx/supp_gain_q[6]$_DFFE_PN0P_
   rd_q[50] (net)  slew 1.27 ns, 9 loads, then the read buffer and eleven levels of _1 cells

The repair had found no setup violation. A second run with a 1.0 ns margin on
the repair and the cells still at one point again found none, and was stopped
before routing. The repair found nothing because its placement estimate put
the new path about 1.6 ns better than the extraction. The path starts on the
read register's slow net, which the ECO may not change. The other violating
path of that report, u_regen to u_combiner at -0.02 ns, is the same in the
base variant's own report. We therefore tighten the new paths alone by a
max delay of the period less ``ECO_WEIGHT_SETUP_MARGIN`` (2.5 ns) during the
repair, after a first legalization, and remove the exception before the SDC
is written (commit e8dbada). In run 3 the repair then resized 18 cells and
added 23 buffers on the five endpoints it found (WNS on the tightened paths
from -1.444 to +0.070 ns at its estimate). Its detailed route ended with no
violation, and the first antenna round put diodes on 6 pins. Run 3 was stopped
during the detailed route after that round, at the end of the session, so its
final report, GDS and share are not known.

========================  ===========  ===========  ==================
Figure                    base         ECO run 1    ECO run 3
========================  ===========  ===========  ==================
WNS (flow report), ns     +0.14        -0.52        not finished
TNS, ns                   0.00         -0.80        not finished
Cells added               n/a          120          about 143 (estimate)
Share of 72,523           n/a          0.165%       not measured
Removed, resized, moved   n/a          0, 0, 0      not measured
========================  ===========  ===========  ==================

Share check
-----------

``make check-eco-share`` passed on run 1 (120 added, nothing removed, resized
or moved, 0.165% of 72,523 instances without fill). Its fault, a 32 by 32 bit
product inserted by the same scripts, failed as it must with 5,174 cells,
7.134% (doc/own_checks.rst).

Not run
-------

The ECO with the tightened repair (run 3) did not finish, so whether it meets
setup on the new path is open. The ECO has not run on eco5, its real start, which did not exist in this
session, so there are no changed views for hand-off. No full sign-off of
``signoff/user_demod_eco.toml`` was run: coverage, mutants, gatesim, equiv,
rtl, frozen, timing with sign-off's extraction, DRC and LVS of the changed
partition are all unchecked. ``make eco-synth`` wrote the synthesized patched
RTL for equiv, but equiv was not run. The top has no ECO configuration of its
own and was not timed on changed views. The LEF of the changed partition was
not compared with the frozen one.

On eco5, its real start
-----------------------

The ECO ran on the routed ``eco5`` of this build (``make user_demod-weco
NUM_CORES=4``) from commit 8d1824c on. Its first run there met setup on the
new path (flow +0.43 ns), and ``make check-eco-share`` passed with 149 cells
added. ``signoff run signoff/user_demod_eco.toml --only
lock,design,frozen,equiv,parasitics,slack,electrical,clocks,antenna,placement
-j 3`` then passed slack (39 of 39, setup +0.077 ns, hold +0.068 ns), equiv,
clocks, antenna and placement, and failed two items:

* electrical, fanout: ``u_ctx/rd_q[48]`` to ``rd_q[51]`` drove 9 loads,
  since the weight taps them and the repairs leave start nets alone;
* frozen: its fill exception had no reason.

Releasing those nets and their cells to ``repair_design`` first stopped the
repair (RSZ-3006, loads kept), and then, with the cells released, it sized
up ``rd_q[49]`` and ``rd_q[50]`` in place and legalization found them
overlapping (DPL-0033). Commit 6294de6 gives each such net one new buffer,
which takes the new load and the start load nearest to it (four buffers).
The run at 6294de6:

* ``check_eco_share``: 163 cells added, none removed, resized or moved,
  0.224% of the 72,894 start instances (limit 3.0%);
* the same ``--only`` run: slack 39 of 39 (setup +0.061 ns, hold
  +0.068 ns), equiv, clocks, antenna and placement pass; electrical fails
  on 2 pins at the slow corner, ``g_finger[1].u_finger/_6538_/Y`` and the
  ``operand_b[7]`` register after it at 2.587 ns against 2.507, which the
  frozen ``eco5`` passes in its own full run; frozen failed only because
  the fill exception matched nothing. With the exception left out of the
  configuration, ``--only frozen`` passes 6 of 6 items (ports, pins, pin
  order, outline, placement and clock tree against ``eco5``).

The slew miss is on a start net that the ECO did not change; the nets that
detailed routing took again around the new cells are the likely cause and
were not traced. The full ``signoff run signoff/user_demod_eco.toml
--record``, the top on the changed views and ``make handoff`` on ``weco``
have not run.

Start nets near the slew limit (commits 7511495 and 493a2bd)
------------------------------------------------------------

The two pins were traced this time. ``g_finger[1].u_finger/_6538_`` is an
``a221oi_1`` that drives the ``operand_b[7]`` register 570 um away, and its
net, ``_0019_``, read 2.157 ns of slew in the start's own extraction
(``eco5/6_final.spef``) and 2.324 ns in the ECO's (``weco/6_final.spef``):
the ECO's detailed route had moved its wire. Sign-off's extraction reads it
about 11% slower again (2.587 ns). The start had no margin there: of all
start nets, three read within 15% of the limit in the start's extraction
(``_0019_``, ``g_finger[2].u_finger/_0161_`` and ``u_regen/_00680_``).

The ECO now finds those nets before it changes anything (each load pin's
slew at the slow corner above 85% of 2.507 ns, ``ECO_SLEW_HEADROOM``) and
gives each a new ``sg13g2_buf_4`` beside its driver for all of its loads,
so that no start cell is resized or moved. The run at 493a2bd (``make
user_demod-weco NUM_CORES=3``, about 40 minutes):

* ``check_eco_share``: 165 cells added (163 in the run before; the three
  new buffers are among them), none removed, resized or moved, 0.226% of
  the start (limit 3.0%): PASS;
* ``signoff run signoff/user_demod_eco.toml --only
  parasitics,electrical,slack,frozen,antenna -j 3``: all five pass;
  electrical 19 of 19, slack 39 of 39 (setup +0.0076 ns at the slow corner,
  hold +0.068 ns at the fast), frozen 6 of 6, antenna 1 of 1.

Setup fell from +0.061 to +0.008 ns; the worst path is a start path, and
the ECO's setup repair keeps start cells as they are.

Bench lists and mutants
-----------------------

The first full run of the late change (``signoff run
signoff/user_demod_eco.toml --record -j 3`` at 493a2bd) failed only in
mutants, with 25 of 30 caught against the bar of 85%. Its survivors were
``ctx.sv:250``, ``pass_ctrl.sv:233``, ``user_demod.sv:82``, ``ctx.sv:337`` and
``finger.sv:93``. Since then the ECO copy of ``delay_step`` has the -128 chip
step of the frozen case (6bd3994), and the bench lists hold the frozen runs
``reg_reset`` and ``first_window`` again. ``weight_values`` and
``weight_change`` became one case, ``weights`` (a3a6c8f), and ``first_window``
and ``bist`` run as one case, ``first_window_bist`` (ac05235), each with every
check of both.

At ac05235, after ``make eco-rtl``, on a machine shared with other work:

==========================================  ======  ===================================  =======
Run                                         Result  Figure                               Seconds
==========================================  ======  ===================================  =======
bench of ``signoff/user_demod_eco.toml``    pass    ``rtl_simulation_s`` 19.4            37
bench of ``signoff/sic_demod_eco.toml``     pass    ``rtl_simulation_s`` 17.6            37
bench of ``signoff/user_demod.toml``        pass    ``rtl_simulation_s`` 21.2            38
mutants of ``signoff/user_demod_eco.toml``  pass    26 of 30 and 17 of 20 caught         553
mutants of ``signoff/sic_demod_eco.toml``   pass    28 of 30 and 18 of 20 caught         895
==========================================  ======  ===================================  =======

The seconds are those of the check, with the bench's build. The bench runs
used ``--only lock,design,bench -j 2`` and the mutant runs ``--only mutants
-j 4``. Every survivor of both levels is argued equivalent in
doc/own_sims.rst (Mutant survivors, Late change). The other groups of the
full run were not run again.

Full run on the rebuilt eco5 (commit 73f26d4)
---------------------------------------------

``make user_demod-weco`` ran at three threads on the rebuilt ``eco5``:
165 cells added, 0.226%, ``check_eco_share: PASS``. Then ``signoff run
signoff/user_demod_eco.toml --record -j 3`` ended in SIGNOFF FAIL. 26
groups passed, mutants among them (26 of 30 and 17 of 20). size, equiv and
gatesim failed because their synthesized netlist
(``weco_synth/1_2_yosys.v``) had not been built: ``make eco-synth``, which
``make signoff`` runs, was left out by hand. Once it was built, ``--only
size,equiv,gatesim -j 3`` passed all three (gatesim 24 of 24). The run's
``--record`` dropped ``synth_cells`` from runs/signoff.csv, for want of
that netlist. A new full run is needed for the verdict.

Full run with the synthesized netlist (commit 82afbc6)
------------------------------------------------------

With ``weco_synth/1_2_yosys.v`` built by ``make eco-synth`` and the same
``weco`` database, ``signoff run signoff/user_demod_eco.toml --record -j 3``
(started at commit 82afbc6, 4,861 s) ended in **SIGNOFF PASS
user_demod_eco: 29 passed**; not applicable: rebuilt, levels, goals,
faults, record. Its figures:

- setup +0.0076 ns, hold +0.068 ns (``setup_slack_ns``, ``hold_slack_ns``);
- ``synth_cells`` 60,978 (recorded again in runs/signoff.csv), 56,743
  placed cells against the 114,000 planned;
- mutants 26 of 30 (86.7%, bar 85%) and 17 of 20 on control (85%, bar
  70%); the survivors are those argued in doc/own_sims.rst;
- coverage 98.59% of lines (1,398 of 1,418) and 98.04% of branches;
- bench 15 of 15, gatesim 24 of 24, equiv 6 of 6 (compared with scan_en =
  0, the scan outputs not compared), frozen 6 of 6, LVS 10 of 10, DRC with
  the extra rules 3 of 3, IR 2 of 2, power 27.97 mW.
