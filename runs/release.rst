Release 1.0: make signoff from a clean checkout
================================================

The release run is ``make signoff NUM_CORES=8`` (scripts/release.sh),
started at 03:31 UTC on 2026-12-24 from commit 6b55fdb with a clean
worktree (``git status --ignored`` listed only the build link) and an empty
build folder, on a new machine of the ``chip`` kind (Debian 13, OpenROAD
26Q2, Yosys 0.69, KLayout 0.30.8). The build folder of the earlier runs
had gone with its machine, so nothing was reused. Each part wrote its log
to build/signoff_all/; build/signoff_all/steps.txt gave the times below.

Before the run, a build of the partition's make target by itself at
c394158 (same partition inputs) was stopped in its first ECO round, after
it had shown the same 682 changed cells as before, and the build folder was
emptied again, so that the release run started from nothing.

Beside that build, on the empty build folder at c394158: ``make check-rtl``
passed (12 runs with the residual-select and region-reset checks, 12 s);
``make check-four-state`` passed on the RTL (403 ``clk`` and 170
``reg_clk`` edges) and then failed, as it must, on the netlist half, since
no top netlist existed yet (``fourstate: FAIL (no netlist
.../sic_demod/base/1_2_yosys.v)``). Neither was run again on the release
run's layouts.

Parts and times
---------------

==========================  ==============  ==============  =========  ======================================
Part                        Started (UTC)   Ended (UTC)     Time       Result
==========================  ==============  ==============  =========  ======================================
partition (base, eco3 to    03:31           05:03           92 min     built; views of eco5 written, one
eco5, eco5's views)                                                    corner a session
weight ECO (eco-synth,      05:03           05:35           32 min     built; 165 instances changed, 0.226%
user_demod-weco)                                                       (check-eco-share PASS)
partition sign-off run      05:03           05:46           43 min     SIGNOFF PASS user_demod
(-j 4)
weight ECO sign-off run     05:35           06:31           56 min     SIGNOFF PASS user_demod_eco
(-j 3)
top: flow to base           05:03           06:09           66 min     built
top: clock round tclk       06:09           06:18           9 min      built
top: round teco             06:18           06:34           16 min     built; 127 cells, 305 nets, as before
top: round teco2            06:34           07:25           51 min     built; 108 cells, 539 nets, as before
top: round teco3            07:25           07:48           23 min     built; 19 cells, 52 nets, as before
top: round teco4            07:48           08:03           15 min     built; 27 cells, 1,554 nets, as before
top: metal patch (teco5)    08:03           08:07           4 min      built
top: round 5 (teco6)        08:07           not ended       n/a        150 cells, 289 nets, as before;
                                                                       routing when stopped
top: round 6 (teco7)        not started     n/a             n/a        n/a
two top sign-off runs,      not started     n/a             n/a        n/a
own checks, handoff
==========================  ==============  ==============  =========  ======================================

The top's ECO rounds took longer here than the rest of the run would
suggest: ``teco2`` alone took 51 min, 48 of them in its ECO step (repair,
incremental global and detailed route). With the rounds still to come
(the end of round 5, the strict antenna deck on ``teco6`` and round 6), the top could not reach its sign-off runs
and own checks within the session that started the run. The release run
was therefore stopped at about 08:20 UTC, when the session's work had to land, and
it has no overall verdict.

Measured critical path of ``make signoff`` on this machine: the partition
(92 min), the top's flow (66 min), its ECO chain (118 min for the five
rounds and the metal patch that ended; with round 5, the strict antenna
deck on ``teco6``, which took 51 min on the last machine, and round 6,
about three and a half hours in all), then the two top sign-off runs beside each
other (74 and 80 min on the last machine) and the own checks. That is about
eight hours, longer than the six hours within which a session's work must
land here, so the release run as committed cannot end inside one session
on this kind of machine. The rounds ``teco`` to ``teco4`` and round 5 changed
exactly the cells and nets that they had before (runs/top_signoff.rst), so
the top's chain repeats here too as far as it ran.

The partition's flow and its three ECO rounds changed exactly what they
had on the three machines before (682, 108 and 193 cells;
runs/partition_signoff.rst), and the weight ECO changed 165 instances
(0.226%) as before, so the flows repeat on this machine at their pinned
thread counts.

Verdicts
--------

Both partition runs are part of the release run and ended in SIGNOFF PASS
(commit 6b55fdb). Figures from each run's report.json (worst over every
endpoint of the mode and corner, so output ports included; TNS is 0
wherever the slack is positive):

=============================  =========================  =========================
figure                         ``user_demod`` (eco5)      ``user_demod_eco`` (weco)
=============================  =========================  =========================
verdict                        PASS, 28 groups             PASS, 29 groups (frozen:
                                                           6 of 6, 0 changes)
setup func, slow / typ / fast  +0.118 / +1.042 / +1.199    +0.008 / +1.041 / +1.199
hold func, slow / typ / fast   +0.247 / +0.149 / +0.070    +0.243 / +0.147 / +0.068
setup shift, slow / fast       +3.042 / +3.461             +3.041 / +3.460
hold shift, slow / fast        +0.247 / +0.070             +0.243 / +0.068
DRC (862 rules, extra rules    0                           0
included)
LVS                            10 of 10; 283,209           10 of 10; 282,899
                               instances, 72,734 nets,     instances, 72,892 nets,
                               319 ports, no open or       319 ports, no open or
                               short                       short
IR (VDD / VSS)                 1.04 / 0.875 mV             1.04 mV VDD
mutants, all / control         90.0% / 85.0%               86.7% / 85.0%
logic cells, placed cells      56,561, 72,893              56,743, 73,058
power (typical)                27.97 mW                    27.97 mW
bench pass, window cycles      1,808, 43,624               1,808, 43,624
=============================  =========================  =========================

Both runs wrote their figures to runs/signoff.csv with ``--record`` and
left it unchanged: every figure equals that of the earlier runs (73f26d4
and 82afbc6). The README's earlier shift rows (+6.517 ns setup) quoted the
register-to-register item of the slack report; the table above gives the
run's worst figure over every endpoint, which includes the scan output
ports.

The top's sign-off runs, the top on the changed partition and its frozen
``tool:`` row were not reached. The top figures in the README stay those
of the full runs at 7cfead5, on the same committed settings.

Own checks
----------

None of the release run's own checks were reached. Beside the run,
``make handoff HANDOFF_LEAVE_OUT="frozen/sic_demod weight/sic_demod"``
wrote the partition sets (eco5 and weco) from the release run's databases:
25 files (GDS, LEF, Liberty for slow, typical and fast each written in a
session of its own, netlists without and with supply pins, SPEF of each
corner from the sign-off extraction of the run above, SDC of both modes)
in 1 min 20 s (07:22:54 to 07:24:14), MANIFEST.txt naming commit 6b55fdb;
the LEF of ``weco`` is the same as ``eco5``'s. The two top sets were left
out, since ``teco7`` was not built again.
