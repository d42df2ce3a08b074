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

The routed top on the mended RTL, its final layout `meco5` (`make
sic_demod-top-eco` at cfc8eb5, drawn by `make picture-routed
FLOW_VARIANT=meco5 PARTITION_VARIANT=eco5`, which also draws
runs/layout_partition_routed.png): the twelve residual SRAMs in one row
along the north edge, the channel with the top's logic, and the four
partitions. Die 8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1.
The top places 49,974 cells of its own (22,419 logic cells by the sign-off
command's count) and each partition 74,110 (57,037 logic), against the
mission's estimate of 81,000 in all, which counted 17,000 cells a
partition: synthesis gave about 57,000 a partition at three fingers per
antenna (specification, Partition size).

## Targets and results

Eight faults of the RTL (the rank after a dropped window, BIST during
passes, long strobe bursts, a strobe while a window waits for its chip-0
state, two resets of one side of the register crossing, asynchronous resets
at the SRAM pins, and a window lost when it completes in the cycle in which
the waiting window's passes start) were mended, each with a test that fails
before the mend (runs/mended_rtl.rst, doc/own_sims.rst). Both levels are
laid out again on the mended RTL and signed off: the partition before and
after the late change (`eco5`, `weco`), and the top `meco5`, routed again
from 92828a1's RTL and taken through its ECO chain (`make
sic_demod-top-eco`, variants `mclk` and `meco1` to `meco5`). The top on the
changed partition is open on one item, a `tool:` row (below).

Sign-off figures are the sign-off command's, with its own extraction and 5%
derates, worst over every endpoint of the mode and corner; the commit is
the one that the run started from. Records: [runs/](runs/index.rst).

| target | limit | before the late change | after it | run |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (29 groups, frozen 6 of 6) | `signoff run signoff/user_demod.toml --record -j 4` at 5659899 and `signoff/user_demod_eco.toml --record -j 3` on 6c64755's files, on the partition built by `make release-partition` and `make release-weight` from ee15c38's partition RTL; the first repeated at 2b09bd1's files and the second at 48ccfbe's, each PASS with the same figures (runs/mended_rtl.rst) |
| partition setup, func slow / typ / fast | 0 | +0.036 / +0.954 / +1.129 ns | +0.035 / +0.954 / +1.129 ns | same runs |
| partition hold, func slow / fast | 0 | +0.259 / +0.047 ns | +0.259 / +0.048 ns | same runs |
| partition setup / hold, shift slow / fast | 0 | +2.924 / +0.047 ns | +2.925 / +0.048 ns | same runs |
| partition cells | at most 114,000 | 57,037 | 56,967 (the command's logic count) | same runs |
| partition DRC, LVS, mutants | 0, clean, 85% and 70% | 0, 10 of 10, 86.7% and 85.0% | 0, 10 of 10, 86.7% and 85.0% | same runs |
| partition IR drop | 12 mV | 0.91 mV | 0.91 mV | same runs |
| late change, changed instances | at most 3% | n/a | 194 added, 0.262% | `make release-weight` at 6c64755's flow (check-eco-share) |
| top sign-off | SIGNOFF PASS | **PASS** (30 groups) | OPEN (30 groups pass; frozen, a `tool:` row) | `signoff run signoff/sic_demod.toml --record -j 6` at 48ccfbe and `signoff/sic_demod_eco.toml --record -j 8` at a1d26af, on `meco5` built by `make sic_demod-top-eco` at cfc8eb5 and the top on `weco` by `make sic_demod-weco` (runs/mended_rtl.rst) |
| top setup, func slow / typ / fast | 0 | +0.018 / +1.771 / +2.497 ns | +0.018 / +1.771 / +2.497 ns | same runs |
| top hold, func slow / typ / fast | 0 | +0.190 / +0.149 / +0.053 ns | +0.190 / +0.149 / +0.053 ns | same runs |
| top setup / hold, shift | 0 | +0.612 ns slow / +0.053 ns fast | +0.612 ns slow / +0.053 ns fast | same runs |
| top clocks, slew, IR drop | met | port skew 0.321 ns, clock slew 132 ps, IR 1.744 mV | port skew 0.321 ns, clock slew 132 ps, IR 1.744 mV | same runs |
| top DRC, LVS, gate simulation | 0, clean, pass | 0, clean, 24 of 24 | 0, clean, 24 of 24 | same runs |
| top cells | at most 26,000 | 22,419 logic (24,041 after synthesis), 49,974 placed; 250,567 in all levels | the same, 250,287 in all levels | same runs |
| mutants caught, top | 85% and 70% | 93.3% and 90.0% | 93.3% and 95.0% (patched RTL) | same runs |
| pass length, window finish | 2,048, 58,982 cycles | 1,808, 43,624 | same | bench in the runs above |

The top's own checks on `meco5` (runs/mended_rtl.rst): flat timing across
both levels passes in both modes at both corners, scan shift passes at both
levels, and static IR drop passes (top VDD 5.06 mV and VSS 7.11 mV of 12.0;
both levels 14.01 and 10.65 mV of 36.0); the port budgets and the strict
antenna deck fail (below).

## What is signed off and what is open

Signed off (SIGNOFF PASS) on the mended RTL: the partition before the late
change (`eco5`) and after it (`weco`, 0.262% of the instances changed), and
the top `meco5`.

Open, each in [signoff/pending](signoff/pending) or below:
- The top on the changed partition ends OPEN on its frozen item, a
  `tool:` row in signoff/pending; `cmp` of the two databases stands in
  (equal for `meco5` and `weco`). Last tried on `meco5` with signoff 1.6d.
- The port budgets (`make check-budgets`) fail on `meco5` on the
  partitions' output hold in both modes at both corners (worst `u_demod0`
  `pw_user[3]` -0.485 ns slow, -0.202 ns fast), while flat timing meets
  hold on the same paths. `meco5`'s budget step placed only the input's
  delay cell (`u_demod1/sym_ready`, now +0.064 ns): the edit that added
  inputs to flow/sic_demod/eco_budget_hold.tcl had lost its part for
  outputs (mended in 966771c; `ECO_BUDGET_OUTPUTS=0` keeps `meco5` as
  built). The trial round `meco7` on `meco5`, outside the chain, places
  the 116 output cells: in its sign-off `--only
  parasitics,slack,clocks,electrical` run (966771c's files) setup +0.017
  ns slow, hold +0.052 ns fast, clocks and electrical met, and the port
  budgets pass in both modes at both corners (worst +0.022 ns). It has had
  no full sign-off run, so it is not the final top.
- The strict antenna deck (`scripts/antenna_strict.sh`) fails on `meco5`'s
  GDS: 84 markers, 74 over the ratio of 220, worst 542.5. They lie on gates
  inside the partitions, just behind their north-edge input pins, and
  inside two SRAMs; `meco5`'s diodes cleared the markers on top-level
  cells. The round `meco6` (not the final top: its diodes on two SRAM
  inputs broke their slew limit, 0.683 ns against 0.595) showed that a
  diode beside the partition pins nearest each marker clears the
  partitions' markers: 28 left, all inside the two SRAMs, worst 258.6.
  `meco7` carries the partitions' diodes only.
- The partition's outline check (`make check-outline`) fails: 55.02%
  utilization at the floorplan of the mended partition against 54% within
  one point.
- `make check-four-state` fails in its RTL half: Icarus 13 rejects
  `rtl/ctx.sv` line 311, a conditional of two enum constants without a
  cast, which Verilator and slang accept; the netlist half passes. The cast
  is a change of the signed-off partition's RTL and waits for its next
  layout.
- The top's earlier ECO chain (variants `tclk`, `teco` to `teco7`) ran at
  7cfead5 on the layout before the mend. Its metal patch
  (flow/sic_demod/metal_patch.tcl) names cells and wires of that layout;
  it stays in the tree for that record and is not built.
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

The figures of this README stand as of commit 6c64755 for the partition
rows, 48ccfbe for the top `meco5`, a1d26af for the top on `weco`,
51e90b1 for the own checks on `meco5`, 966771c for the hand-off sets and
the trial `meco7`.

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
    make sic_demod-top-eco            # the top's ECO chain on its routed base: mclk, meco1 to meco5
    make user_demod-weco              # the late change (weight) as an ECO on the closed partition
    make sic_demod-weco               # the top on the changed partition
    make signoff                      # the release run: every level to GDS, the sign-off command, own checks, handoff (about 7.5 h or more)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
