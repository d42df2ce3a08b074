# sic_demod: reverse-link Walsh demodulator with successive interference cancellation

`sic_demod` demodulates the reverse link of one two-antenna cdma2000
sector-carrier on a base-station channel card, in IHP SG13G2 at 117.9648 MHz
(96 times the chip rate). Front-end samples fill one of two 1.25 ms windows in
twelve two-port SRAMs while the other window is cancelled in place: each of 24
passes reads the window, subtracts the regeneration of the four users decided
in the previous pass, writes the residual back and broadcasts it to four
hardened `user_demod` partitions. Each partition despreads one user per pass
with three fingers per antenna, combines them by maximal ratio, sends soft
symbols to the decoder link and regenerates that user in the next pass.

![Routed top level](runs/layout_top_routed.png)

The routed top (variant `teco6`, commit 0c111b8, drawn by `make
picture-routed FLOW_VARIANT=teco6 PARTITION_VARIANT=eco5`; the final
`teco7` adds one diode): the twelve residual SRAMs in one row along the
north edge, the channel with the top's logic, and the four partitions. Die
8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1. The placed total is about
240,000 cells (4 x 56,561 in the partitions and about 14,000 of the top's
own logic, buffers and ties aside), against the mission's estimate of
81,000, which counted 17,000 cells a partition: synthesis gave about 57,000
a partition at three fingers per antenna (specification, Partition size).

## Targets and results

Before the late change: the partition `eco5` and the top `teco7` on it.
After it: the partition `weco` (the weight ECO on `eco5`) and the top on it
(`weco`, the top's database with the changed partition). Sign-off figures
are the sign-off command's, with its own extraction and 5% derates, worst
over every endpoint of the mode and corner; the commit is the one that the
run started from. Records: [runs/](runs/index.rst).

| target | limit | before the late change | after it | run |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (29 groups) | `signoff run signoff/user_demod.toml --record` and `signoff/user_demod_eco.toml --record` in the release run `make signoff` at 6b55fdb (runs/release.rst) |
| partition setup, func slow / fast | 0 | +0.118 / +1.199 ns | +0.008 / +1.199 ns | same runs |
| partition hold, func slow / fast | 0 | +0.247 / +0.070 ns | +0.243 / +0.068 ns | same runs |
| partition setup / hold, shift slow / fast | 0 | +3.042 / +0.070 ns | +3.041 / +0.068 ns | same runs |
| partition cells | at most 114,000 | 56,561 | 56,743 | same runs |
| partition DRC, LVS, mutants | 0, clean, 85% and 70% | 0, 10 of 10, 90.0% and 85.0% | 0, 10 of 10, 86.7% and 85.0% | same runs |
| late change, changed instances | at most 3% | n/a | 165 added, 0.226% | `make user_demod-weco` in the release run at 6b55fdb |
| top sign-off | SIGNOFF PASS | **PASS** (30 groups) | OPEN: 30 groups pass, frozen is a `tool:` row | `signoff run signoff/sic_demod.toml --record -D variant=teco7`; `signoff/sic_demod_eco.toml --record -D start=teco7`, both at 7cfead5 |
| top setup, func slow / typ / fast | 0 | +0.140 / +1.686 / +2.462 ns | same | same runs |
| top setup, shift slow / fast | 0 | +0.869 / +3.906 ns | same | same runs |
| top hold, slow / fast (both modes) | 0 | +0.311 / +0.052 ns | same | same runs |
| top DRC, LVS | 0, clean | 0 markers, 11 of 11 | same | same runs |
| mutants caught, top | 85% and 70% | 93.3%, 90.0% | same | same runs |
| flat timing, both modes, slow and fast | met | met: func slow setup +0.003 ns, fast hold +0.052 ns | met: +0.002 ns, +0.052 ns | `make check-flat` at 7cfead5 |
| port budgets, both modes and corners | met | met, worst +0.043 ns | met, worst +0.043 ns | `make check-budgets` at 7cfead5 |
| IR drop, top and both levels | 12 mV, 36 mV | top 9.96 mV, both 15.13 mV | same | `make check-ir` at 7cfead5 |
| scan shift, every chain | 0 errors | 0 errors | 0 errors | `make check-scan` at 7cfead5 |
| strict antenna deck | ratio 220 | pass: 18 markers, worst 216.4 | pass: same | `make check-antenna-strict` at 7cfead5 |
| die area, aspect | 14.5 mm2, 4.95 to 5.05 | 14.30 mm2, 5.00 | same | same top runs |
| pass length, window finish | 2,048, 58,982 cycles | 1,808, 43,624 | same | bench in the runs above |

The own checks on the top read the netlist and extraction of
`signoff run signoff/sic_demod.toml --only parasitics,slack,electrical,clocks,antenna -D variant=teco7`
at 2e079a7 (the same database as both full runs; `FLAT_TOP_RUN` and
`CHECK_TOP_RUN` given on the command line), with `CHECK_SET=weight` for
the column after the late change.

## What is signed off and what is open

Signed off (SIGNOFF PASS): the partition before the late change (`eco5`)
and after it (`weco`, 0.226% of the instances changed), both in the
release run `make signoff` started at 6b55fdb from a clean checkout and an
empty build folder (runs/release.rst), and the top before the late change
(`teco7`, full run at 7cfead5). Flat timing, port budgets, IR, scan shift
and the strict antenna deck pass on both configurations at 7cfead5.

Open, each in [signoff/pending](signoff/pending) or below:
- Release 1.0 is not made. The release run `make signoff` at 6b55fdb
  (its parts side by side, scripts/release.sh) rebuilt and signed off both
  partitions, each ECO round changing exactly what it had on the machines
  before, but was stopped in the top's ECO chain when the session had to
  land: its critical path (partition 92 min, top flow 66 min, an ECO chain
  of about three and a half hours, two top runs of 74 to 80 min, own checks) is
  longer than a session here. The top's figures above come from the chain
  run round by round, each round's commit in runs/top_signoff.rst.
- The top on the changed partition ends OPEN: the frozen item cannot take
  a start equal to the final database, which it is by design (the weight
  ECO keeps the partition's LEF). It is a `tool:` row; `cmp` of the two
  databases stands in. Tried with signoff 1.6d at 7ff4d35 and 7cfead5; the
  release run did not reach it this time.
- `make handoff` wrote the partition sets from the release run's
  databases; the top sets were last written on `teco6` (0c111b8), not on
  `teco7`. `make check-own-faults` last ran at f0f6907's files.
- The port-budget check judges the scan ports in `shift` only (below).

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, `make check-own-faults`, which
passed every case at f0f6907's files): flat timing across both levels
(`scripts/flat_timing.tcl`), the partition's port budgets against the top's
paths at every mode and corner (`scripts/check_budgets.tcl`), utilization
and channels (`scripts/check_outline.tcl`), static IR drop of each level and
their sum with the rail check (`scripts/ir_drop.tcl`), the scan shift
simulation (`scripts/scan_shift.py`), the four-state reset check
(`scripts/fourstate.sh`), the RTL assertions (`make check-rtl`), the late
change's instance share (`make check-eco-share`), the DRC marker check
(`scripts/check_drc_markers.py`) and the kit's antenna deck made stricter
on the top's GDS (`scripts/antenna_strict.sh`), described in
doc/own_checks.rst and doc/own_sims.rst. The port-budget check judges the
scan ports in `shift` only, where the plan budgets them; in `func` a
chained partition's `scan_in` misses the partition's own `func` budget by
up to 0.675 ns by construction (falling-edge lock-up latch), which flat
timing covers (doc/own_checks.rst).

Known deviations from C.S0002, as the specification states: the short PN
sequences leave out the inserted zero, and the HPSK Walsh rotation and
decimation are not modelled.

The figures of this README stand as of commit 6b55fdb for the partition
rows and 7cfead5 for the top rows and own checks.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sic_demod` (top) and `user_demod` (partition) |
| tb/ | self-checking testbench, twelve runs from tests/cases/; tb/own/ the scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/ | model tests (pytest), generated cases, wrong inputs for the own checks |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks per level |
| scripts/ | floorplan check, flow-log check, own sign-off checks and simulations, ECO trial, layout picture |
| eco/ | the late change as a patch on the frozen RTL |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3 with
NumPy and pytest, Icarus Verilog, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

    bash .ci/run                      # what CI runs on every landing
    make user_demod-place             # partition through placement
    make sic_demod-place              # top through placement, on the partition's views
    make check-floorplan              # floorplan and scan targets of the placed levels
    make user_demod-final             # partition to GDS
    make sic_demod-top-eco            # the top's ECO chain on its routed database, to variant teco7
    make user_demod-weco              # the late change (weight) as an ECO on the closed partition
    make sic_demod-weco               # the top on the changed partition
    make signoff                      # the release run: every level to GDS, the sign-off command, own checks, handoff (about 7.5 h or more)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
