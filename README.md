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

The routed top on the partition of the new outline, its final ECO round
`neco3` (`make release-top`: the base from 2313025's flow, `neco1` by the
rule of aee44ba, `nclk` and `neco2` from 1b704e9's, `neco3` from
076f62f's; drawn by `make picture-routed FLOW_VARIANT=neco3
PARTITION_VARIANT=eco5` at 918cb88's files, which also draws
runs/layout_partition_routed.png): the twelve
residual SRAMs in one row along the north edge, the channel with the top's
logic, and the four
partitions. Cycle 4 of the chip path stands in one box at the channel's
centre, and the rank (purple) in five columns of its own, one for each
lane and one for its sequencer, east of the drop point of `u_demod2`, with
lane 3 past the drop point of `u_demod3` (flow/sic_demod/regions.tcl).
Die 8,458.56 x 1,690.92 um, 14.30
mm2 at 5.00:1; each partition 2,079.6 x 1,073.52 um.
Each partition places 74,081 cells (57,037 logic) against the mission's
estimate of 81,000 in all, which counted 17,000 cells a partition:
synthesis gave about 57,000 a partition at three fingers per antenna
(specification, Partition size).

## Targets and results

Eight faults of the RTL were mended, each with a test that fails before the
mend (runs/mended_rtl.rst, doc/own_sims.rst). The layouts on the mended RTL
then failed four of the project's own checks, and both levels were laid
out again with each cause mended (runs/relayout.rst): a cast on
`rtl/ctx.sv` line 311 for Icarus, an outline that counts the tie cells
that the floorplan places, diodes beside the partitions' and SRAMs' input
pins in the top's flow, and a budget round with its outputs. The partition
before the late change (`eco5`) and after it (`weco`) are signed off. The
top is laid out again with cycle 4 of the chip path in one box and the
rank in columns of its own, one a lane, and its ECO chain (`neco1`, the
clock repeaters of `nclk`, the budget round `neco2`, the partition-pin
diodes of `neco3`) ends at `neco3`, which is signed off (SIGNOFF PASS, 30
items), meets the partitions' port budgets at every mode and corner and
passes the strict antenna deck, before and after the late change; the
top after the late change ends OPEN only on the frozen item's `tool:`
row.

Sign-off figures are the sign-off command's, with its own extraction and 5%
derates, worst over every endpoint of the mode and corner; the commit is
the one that the run started from. Records: [runs/](runs/index.rst).

| target | limit | partition `eco5` | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS** (28 groups) | `signoff run signoff/user_demod.toml --record -j 4` at a63ed35's files, on the partition built by `make release-partition` from b5854ac's files (runs/relayout.rst); the same figures as the run at 2892bf0, and again at a631c45's files on the partition built once more from them |
| partition setup, func slow / typ / fast | 0 | +0.124 / +1.037 / +1.191 ns | same run |
| partition hold, func slow / typ / fast | 0 | +0.260 / +0.150 / +0.072 ns | same run |
| partition setup / hold, shift | 0 | +3.045 ns slow / +0.072 ns fast | same run |
| partition cells | at most 114,000 | 57,037 logic, 74,081 placed | same run |
| partition DRC, LVS, gate simulation, mutants | 0, clean, pass, 85% and 70% | 0, 10 of 10, 24 of 24, 86.7% and 85.0% | same run |
| partition IR drop | 12 mV | 0.774 mV | same run |
| partition utilization | 54% within one point | 53.84% at the floorplan | `make check-outline` at 8ed785a |
| late change, changed instances | at most 3% | 193 added, 0.261% | `make user_demod-weco` at 8b1ccba, and again by `make release-weight` at a631c45 (check-eco-share) |
| late change sign-off | SIGNOFF PASS | **PASS** (29 groups): setup +0.042 ns slow, hold +0.074 ns fast, DRC 0, LVS 10 of 10, gate simulation 24 of 24, equivalence 6 of 6 | `signoff run signoff/user_demod_eco.toml --record -j 3` from 15:05 UTC at a631c45's files (with b30dadc's change to the top's ECO rules in the tree, which it does not read), on the weight ECO built by `make release-weight` (runs/relayout.rst) |

| top `sic_demod`, sign-off timing | limit | base | `neco1` | `nclk` | `neco2` | `neco3` (final) |
|---|---|---|---|---|---|---|
| setup, func slow | 0 | -1.2142 ns, 2,272 endpoints | +0.0648 ns | +0.0693 ns | +0.1559 ns | +0.1559 ns |
| setup, func typ / fast | 0 | +1.611 / +2.408 ns | +1.548 / +2.359 ns | +1.548 / +2.359 ns | +1.553 / +2.364 ns | +1.553 / +2.364 ns |
| setup, shift slow | 0 | +0.280 ns | +0.526 ns | +0.526 ns | +0.525 ns | +0.525 ns |
| hold, fast | 0 | -0.166 ns | +0.0486 ns | +0.0486 ns | +0.0589 ns | +0.0555 ns |
| port skew, slow | 0.5 ns | 0.860 ns | 0.320 ns | 0.316 ns | 0.314 ns | 0.314 ns |
| clock slew, typ | 150 ps | 172.7 ps | 166.2 ps | 143.9 ps | 143.9 ps | 143.9 ps |
| electrical | met | 28 SRAM pins over the slew limit | met (19 of 19) | met | met | met |
| full sign-off | SIGNOFF PASS | not run | not run | not run | **PASS** (30 items, 086f33f) | **PASS** (30 items, 076f62f) |
| top after the late change | as above | not run | not run | not run | SIGNOFF OPEN on the frozen item's `tool:` row, 30 items passed (setup +0.1561 ns, hold +0.0589 ns) | SIGNOFF OPEN on the frozen item's `tool:` row, 30 items passed (setup +0.1561 ns, hold +0.0555 ns) |
| port budgets (`make check-budgets`) | 0 at every mode and corner | not run | FAIL, worst -0.261 ns | not run | PASS, worst +0.031 ns (+0.030 ns after the late change) | PASS, worst +0.031 ns (+0.030 ns after the late change) |
| strict antenna deck | ratio 220 | not run | not run | not run | FAIL: 36 markers, 8 over 220, worst 492.9, all on one gate inside `u_demod1`; the same after the late change | PASS, 0 markers, before and after the late change |

The top's timing figures come from `signoff run signoff/sic_demod.toml
--only parasitics,slack,clocks,electrical -D variant=NAME` at the files of
2313025 (base), aee44ba (`neco1`) and 1b704e9 (`nclk`, `neco2`), on the
layouts built from 2313025's flow (base), aee44ba's rule (`neco1`) and
1b704e9's (`nclk`, `neco2`); the row after the late change from `signoff
run signoff/sic_demod_eco.toml --only
parasitics,slack,clocks,electrical,frozen -D start=neco2` at 086f33f's
files, and on `neco3` from its full run; the full sign-off rows from
`signoff run signoff/sic_demod.toml --record -j 8` at 086f33f's files
(`neco2`) and with `-D variant=neco3` at 076f62f's (runs/relayout.rst). The earlier bases of the new outline (without
the chip path's box, and with the box but the rank spread along the
channel, whose chain ended at `neco3` at -1.3046 ns) are in the same
record; this commit's flow no longer builds them.

## What is signed off and what is open

Signed off (SIGNOFF PASS) on the layouts of this commit's flow: the
partition before the late change, `eco5`, and after it, `weco` (one run,
29 groups), and the top `neco3` (runs/relayout.rst).

The top `meco5` and the partition `weco` of the layout before the outline's
change were signed off (README at 4c7fa58, runs/mended_rtl.rst); those
layouts are not built by this commit's flow.

The top `neco3` is signed off: `signoff run signoff/sic_demod.toml
--record -D variant=neco3 -j 8` at 076f62f's files, 23:32 to about 23:52
UTC, SIGNOFF PASS (30 items passed; frozen, rebuilt, faults and record not
applicable): DRC 3 of 3, LVS 11 of 11, gate simulation 24 of 24, IR 2 of
2, mutants 2 of 2, setup +0.1559 ns, hold +0.0555 ns. On it, at 076f62f's
files: the partitions' port budgets pass at every mode and corner, before
and after the late change (`make check-budgets`, worst +0.031 ns and
+0.030 ns, `u_demod2/pass_num[4]` input hold at the fast corner); the
strict antenna deck passes on the top and on the top after the late
change (0 markers); flat timing (func setup +0.055 ns slow, hold +0.049
ns fast), IR and scan shift pass; every own check rejects its wrong input
(`make check-own-faults`), and `make handoff` wrote its four sets from
`eco5`, `weco`, `neco3` and the top on `weco` (both at 918cb88's files).
The outline (53.84%, channels 40.08 um) passes on the placed top
(90c4738's files).

Open, each in [signoff/pending](signoff/pending) or below:
- The top after the late change ends OPEN on the frozen item (below):
  `signoff run signoff/sic_demod_eco.toml --record -D start=neco3 -j 8`
  at 076f62f's files, SIGNOFF OPEN, 30 items passed (DRC, LVS, gate
  simulation, IR, mutants, setup +0.1561 ns, hold +0.0555 ns).
- The top on the changed partition (`make sic_demod-weco`) ends OPEN on
  the frozen item, the `tool:` row `sic_demod_eco:frozen` in
  signoff/pending (the item stops when the top's database after the late
  change is the closed top's, byte for byte, as it is by design); tried
  again on `neco3`, where it stopped the same way, with `cmp` of
  `neco3/6_final.odb` and `weco/6_final.odb` equal and the changed
  partition's LEF equal to `eco5`'s.
- Own checks: `make check-four-state` passes in both halves on the
  synthesized netlists of both levels from 320d3e2's RTL (run at
  8ed785a); the others are above.
- Release 1.0 is not made: no `make signoff` run has finished within a
  session (runs/release.rst).
- The port-budget check judges the scan ports in `shift` only (below).

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, `make check-own-faults`, which
passed every case at a1d26af's files; the SRAM pins' check of `make
check-rtl` was seen to reject its wrong input at 99d8553): flat timing
across both levels (`scripts/flat_timing.tcl`), the partition's port
budgets against the top's paths at every mode and corner
(`scripts/check_budgets.tcl`), utilization and channels
(`scripts/check_outline.tcl`), static IR drop of each level and their sum
with the rail check (`scripts/ir_drop.tcl`), the scan shift simulation
(`scripts/scan_shift.py`), the four-state reset check
(`scripts/fourstate.sh`), the RTL assertions (`make check-rtl`, which
passed at 248e55d and d289fd1), the late change's instance share (`make
check-eco-share`), the DRC marker check (`scripts/check_drc_markers.py`)
and the kit's antenna deck made stricter on the top's GDS
(`scripts/antenna_strict.sh`), described in doc/own_checks.rst and
doc/own_sims.rst. The port-budget check judges the scan ports in `shift`
only, where the plan budgets them; in `func` a chained partition's
`scan_in` misses the partition's own `func` budget by up to 0.675 ns by
construction (falling-edge lock-up latch), which flat timing covers
(doc/own_checks.rst).

Known deviations from C.S0002, as the specification states: the short PN
sequences leave out the inserted zero, and the HPSK Walsh rotation and
decimation are not modelled.

The figures of this README stand as of commit a63ed35 for the partition
rows (repeated at a631c45), a631c45 for the late change's sign-off, and the commits
named in the top's table and above (076f62f for `neco3`, its full
sign-off, the top after the late change on it and the own checks on it,
918cb88 for the wrong inputs, the hand-off and the picture, 086f33f for
`neco2`'s full sign-off).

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
    make sic_demod-base-final         # top to GDS: routed on the partition base's post-CTS views, finished on eco5's
    make sic_demod-top-eco PARTITION_VARIANT=eco5 VIEW_STAGE=6_final PARTITION_VIEWS=$PWD/build/views/user_demod/eco5 PARTITION_GDS=$PWD/build/orfs/results/ihp-sg13g2/user_demod/eco5/6_final.gds   # the top's ECO chain: neco1, nclk, neco2, neco3
    make user_demod-weco              # the late change (weight) as an ECO on the closed partition
    make sic_demod-weco               # the top on the changed partition
    make signoff                      # the release run: every level to GDS, the sign-off command, own checks, handoff (about 7.5 h or more)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
