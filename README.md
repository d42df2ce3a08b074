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

The routed top on the partition of the new outline, its ECO round `neco2`
(`make sic_demod-top-eco` at 0f3b3ab, drawn by `make picture-routed
FLOW_VARIANT=neco2 PARTITION_VARIANT=eco5`, which also draws
runs/layout_partition_routed.png): the twelve residual SRAMs in one row
along the north edge, the channel with the top's logic, and the four
partitions. Die 8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1; each partition
2,079.6 x 1,073.52 um.
Each partition places 74,081 cells (57,037 logic) against the mission's
estimate of 81,000 in all, which counted 17,000 cells a partition:
synthesis gave about 57,000 a partition at three fingers per antenna
(specification, Partition size).

## Targets and results

Eight faults of the RTL were mended, each with a test that fails before the
mend (runs/mended_rtl.rst, doc/own_sims.rst). The layouts on the mended RTL
then failed four of the project's own checks, and both levels are being
laid out again with each cause mended (runs/relayout.rst): a cast on
`rtl/ctx.sv` line 311 for Icarus, an outline that counts the tie cells
that the floorplan places, diodes beside the partitions' and SRAMs' input
pins in the top's flow, and a budget round with its outputs. The partition
before the late change (`eco5`) is laid out and signed off; the weight ECO
on it (`weco`) is not built yet (its first build left one net unrouted,
its third stopped in its antenna round); the top is in its ECO chain
(`neco1` to `neco3`) and not signed off.

Sign-off figures are the sign-off command's, with its own extraction and 5%
derates, worst over every endpoint of the mode and corner; the commit is
the one that the run started from. Records: [runs/](runs/index.rst).

| target | limit | partition `eco5` | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS** (28 groups) | `signoff run signoff/user_demod.toml --record -j 4` at 2892bf0's files, on the partition built by `make release-partition` from 320d3e2 (runs/relayout.rst) |
| partition setup, func slow / typ / fast | 0 | +0.124 / +1.037 / +1.191 ns | same run |
| partition hold, func slow / typ / fast | 0 | +0.260 / +0.150 / +0.072 ns | same run |
| partition setup / hold, shift | 0 | +3.045 ns slow / +0.072 ns fast | same run |
| partition cells | at most 114,000 | 57,037 logic, 74,081 placed | same run |
| partition DRC, LVS, gate simulation, mutants | 0, clean, pass, 85% and 70% | 0, 10 of 10, 24 of 24, 86.7% and 85.0% | same run |
| partition IR drop | 12 mV | 0.774 mV | same run |
| partition utilization | 54% within one point | 53.84% at the floorplan | `make check-outline` at 8ed785a |
| late change, changed instances | at most 3% | 208 added, 0.281% (first build, which left one net open; not built again yet) | `make release-weight` at 2892bf0's flow (check-eco-share) |

| top `sic_demod`, sign-off timing | limit | base | `neco1` | `neco2` | `neco3` |
|---|---|---|---|---|---|
| setup, func slow | 0 | -2.789 ns, 520 endpoints | -0.929 ns, 65 | -1.036 ns, 64 | -0.764 ns, 62 |
| hold, fast | 0 | -0.006 ns | +0.022 ns | +0.022 ns | +0.022 ns |
| port skew | 0.5 ns | 0.603 ns | 0.281 ns | 0.281 ns | 0.281 ns |
| clock slew, electrical | met | 131 ps; 24 slew misses | 131 ps; met | 131 ps; met | 131 ps; met |
| strict antenna deck | ratio 220 | **PASS**, 20 markers, worst 212.8 | not run | not run | not run |

The top's timing figures come from `signoff run signoff/sic_demod.toml
--only parasitics,slack,clocks,electrical -D variant=NAME` at 8ed785a's
files (base), 2892bf0's (`neco1`), 0f3b3ab's (`neco2`) and 8d5d8fa's
(`neco3`); the strict deck is `scripts/antenna_strict.sh` on the base's
GDS at 2892bf0 (runs/relayout.rst).

## What is signed off and what is open

Signed off (SIGNOFF PASS) on the layouts of this commit's flow: the
partition before the late change, `eco5`.

The top `meco5` and the partition `weco` of the layout before the outline's
change were signed off (README at 4c7fa58, runs/mended_rtl.rst); those
layouts are not built by this commit's flow.

Open, each in [signoff/pending](signoff/pending) or below:
- The top is not signed off on the new partition. Its chain (`make
  sic_demod-top-eco`, Makefile) has run `neco1` to `neco3`; `neco3`
  misses setup by 0.764 ns on 62 endpoints of `u_pass_seq`'s sum to
  `bc_data`, where gates drive long wires across the crowded channel to
  the repair buffers, and the rounds since `neco1` gain little there by
  sizing: the broadcast registers stand about 1.5 mm west of their data
  logic (runs/relayout.rst). A row in signoff/pending
  (`sic_demod:slack`). No full sign-off run of the new top has been made, so the
  top's LVS, DRC, gate simulation and the rest are not run on it.
- The weight ECO's first build on the new `eco5` left one net without a
  wire or route guide (`u_ctx/weight_scale_fanout_0_net`), which the
  sign-off run found open (parasitics, routing, LVS); the run was stopped.
  The ECO script now routes such a net again and stops if it stays
  unwired: the second build stopped there (FLW-0973); the third made the
  net again inside an incremental global route (8d5d8fa), which routed it,
  and then stopped in its first antenna round on a Tcl error (`wrong #
  args` to `set`) whose cause is not found yet. `weco` on the new
  partition is not built, and the first build's figures (208 instances
  added, 0.281%) stand for a layout with the open net. A row in
  signoff/pending (`user_demod_eco`).
- The port budgets (`make check-budgets`) are not met on `neco1` to
  `neco3`: on `neco3` `u_demod3/pass_ready` misses its output setup budget
  by 0.003 ns, output hold reaches -0.050 ns (`u_demod3/pw_power[2]`,
  slow) and `u_demod1/pass_user[4]`'s input hold -0.057 ns (fast). `make
  budget-hold-list` refuses to write the list while an output setup budget
  is missed, so the chain has no budget round yet (`make
  budget-hold-list` on `neco3`'s sign-off timing run at 8d5d8fa's files).
  A row in signoff/pending (`check-budgets`).
- The strict antenna deck passes on the new base (20 markers, worst 212.8,
  none over 220; `scripts/antenna_strict.sh` on the base's GDS at
  2892bf0); it has not run on a later round. A row in signoff/pending
  (`antenna-strict`) until the final top before and after the late change
  passes it.
- The top on the changed partition: not built on the new layout. Its
  sign-off ends OPEN on the frozen item, a `tool:` row in signoff/pending
  (the item stops when the top's database after the late change is the
  closed top's, byte for byte, as it is by design); tried again with
  signoff 1.6d on `meco5` at 320d3e2's files (`--only frozen`), which
  stopped the same way.
- Own checks on the new layouts: `make check-outline` passes (53.84%,
  channels 40.08 um; run at 8ed785a's files on the new partition
  floorplan and top placement); `make check-four-state` passes in both
  halves on the synthesized netlists of both levels from 320d3e2's RTL
  (run at 8ed785a). Flat timing, IR,
  scan shift, `make check-own-faults` and `make handoff` have not run on
  the new layouts.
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

The figures of this README stand as of commit 2892bf0 for the partition
rows, 8ed785a, 2892bf0, 0f3b3ab and 8d5d8fa for the top's rounds, as named
in the tables.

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
    make sic_demod-top-eco PARTITION_VARIANT=eco5 VIEW_STAGE=6_final PARTITION_VIEWS=$PWD/build/views/user_demod/eco5 PARTITION_GDS=$PWD/build/orfs/results/ihp-sg13g2/user_demod/eco5/6_final.gds   # the top's ECO chain: neco1 to neco3
    make user_demod-weco              # the late change (weight) as an ECO on the closed partition
    make sic_demod-weco               # the top on the changed partition
    make signoff                      # the release run: every level to GDS, the sign-off command, own checks, handoff (about 7.5 h or more)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
