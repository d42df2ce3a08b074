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

The routed top of `make signoff` at commit 75f7478 (flow variant `base`,
on the views and GDS of the partition's final variant `eco5`, before the
repeaters and fanout trees), drawn by `make picture-routed`: the twelve residual SRAMs in one row along the
north edge, the 368 um channel with the top's logic, and the four
partitions. The routed partition is in
[runs/layout_partition_routed.png](runs/layout_partition_routed.png).
The die is 8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1.

## Targets and results

Figures come from this build, started from an empty build folder: the
partition's flow and its three ECO rounds at eight threads from commit
8d1824c (the partition's inputs are those of 75f7478), and the top's trial
`rep` at commit 823aafa (four threads, on views of the partition `base`
after its clock tree, so its partition figures are estimates), unless the
run column names another. Sign-off figures use the sign-off run's own
extraction and 5% derates. The run records, with the commit of each run,
are in [runs/](runs/index.rst). The table stands as of commit b1b5df0.

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | `--only bench,coverage,mutants` at 75f7478, doc/own_sims.rst |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | every run passes | 15 of 15 at both levels; 13.2 s (partition) and 14.4 s (top) against 40 s | `--only lock,design,bench` at 206954f |
| coverage, lines and branches | 90% | partition 98.6% / 98.0%, top 98.5% / 97.2% | 75f7478 |
| mutants caught | 26 of 30, 14 of 20 | partition 27 / 17 with `finger.sv:229` now caught by `strobe_stop`, top 28 / 18; every survivor left is argued equivalent (doc/own_sims.rst) | `--only mutants` at 206954f; 75f7478 |
| partition cells | locked 114,000 | 56,561, size passes | partition full run on `eco5`, 0a49ab5 |
| die area and aspect | at most 14.5 mm2, 4.95 to 5.05 | 14.30 mm2, 5.00:1 | runs/top_floorplan.rst |
| partition sign-off, `eco5` | SIGNOFF PASS | 23 groups passed, among them slack (39 of 39), electrical, lvs, ir, equiv, bench and rtl; the run was stopped before mutants, gatesim and drc, so it has no verdict; gatesim then passed 24 of 24 on its own (`--only gatesim` at 5493676) | `signoff run signoff/user_demod.toml --record -j 5`, runs/partition_signoff.rst |
| top global routing | no overflow | none; setup -0.28 ns (4 endpoints), hold +0.19 ns on the flow's estimate | top `base` on `eco5` at 0a49ab5, runs/top_floorplan.rst |
| top setup, routed | WNS 0 | -0.909 ns on `read_row` to a far bank's `B_MEN`, the cause fixed at 99ab0aa and not yet measured routed (open) | `--only` run on `rep` |
| top hold, routed | 0 | -0.157 ns fast, 137 endpoints (open) | same |
| top recovery in shift | 0 | -0.419 ns through chains of buf_1 and buf_2 on the region resets, replaced by fanout trees at 99ab0aa (open) | same |
| top slew, capacitance, fanout | limits | 1, 1 and 2 pins over (524 and 272 on trial `ant` before the repeaters) | same |
| top antennas | pass | passes on `rep`; the top on `eco5` at 0a49ab5 has no routed reading (open) | same |
| top clocks | 150 ps slew, 0.5 ns port spread | 4 pins at up to 203 ps, port registers up to 1.058 ns from the mean (open) | same |
| top LVS, DRC, levels | pass | not run on the single-row top (open) | runs/top_signoff.rst for the old floorplan |
| four-state check, RTL assertions | pass | pass (RTL and netlist; 12 runs with the select and region-reset checks) | `make check-four-state check-rtl` at 0a49ab5 |
| flat timing, port budgets, IR sum, scan shift | met, 36 mV | not run on the single-row top (open) | signoff/pending |
| late change, instance share | at most 3% | 163 cells added, 0.224% of 72,894 | `make user_demod-weco` on `eco5` at 6294de6, runs/eco_weight.rst |
| late change, timing | WNS 0 | setup +0.061 ns, hold +0.068 ns at sign-off; slack, equiv, clocks, antenna, placement and frozen pass, 2 slew pins over by 0.08 ns (open) | `--only` run of signoff/user_demod_eco.toml at 6294de6 |

## What is closed and what is open

The design is not signed off: no level has a `SIGNOFF PASS` yet, and `make
signoff` has not run end to end. Every open item stands in
[signoff/pending](signoff/pending).

Closed:
- The specification, interface, design review table, reference model and
  generated cases, with the late change's weight field and its cases.
- The RTL of both levels at full size after the single-row floorplan's
  changes. The bench matches the model in every run at both levels, and
  coverage and mutants pass their bars; the last testable mutant survivor
  now has its case.
- The single-row floorplan at 5.00:1 and 14.30 mm2, globally routed with no
  overflow.
- The residual select chain and the slew and capacitance misses of the top:
  repeaters after placement that the flow's estimate sees (trial `rep`).
- The late change as a scripted ECO on `eco5`, at 0.224% of the instances,
  met at sign-off in setup and hold.
- `make handoff` writes GDS, LEF, Liberty per corner, netlists, SPEF per
  corner and SDC per mode for both levels (doc/integration.rst).

Open:
- The top on `eco5` at commit 0a49ab5 (fanout trees on every net above the
  fanout limit, each bank's logic under its SRAMs, a 0.25 ns hold margin
  after global routing) was still in detailed routing at landing, so its
  sign-off reading is not made. The trial `rep` before those fixes misses
  setup by 0.91 ns on the far banks' read controls, recovery in shift by
  0.42 ns, hold by 0.16 ns, and the clock-pin slew and port-register spread
  (runs/top_floorplan.rst).
- The partition's full run on `eco5`: it passed 23 groups and was stopped
  before mutants, gatesim and drc, by a signal meant for the top's flow.
- The top's full run, LVS and DRC on the single-row top, and the own checks
  on the final layouts (flat timing, port budgets, IR, outline, scan shift).
- The late change's full run and the top on the changed views.
- The top's DRC keeps its `tool:` row until it is run again on the
  single-row top; `make check-drc-markers` stands in.

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, `make check-own-faults`):
flat timing across both levels (`scripts/flat_timing.tcl`), the partition's
port budgets against the top's paths at every mode and corner
(`scripts/check_budgets.tcl`), utilization and channels
(`scripts/check_outline.tcl`), static IR drop of each level and their sum
with the rail check (`scripts/ir_drop.tcl`), the scan shift simulation
(`scripts/scan_shift.py`), the four-state reset check
(`scripts/fourstate.sh`), the RTL assertions (`make check-rtl`), the
late change's instance share (`make check-eco-share`), the DRC marker
check (`scripts/check_drc_markers.py`) and the kit's antenna deck made
stricter on the top's GDS (`scripts/antenna_strict.sh`). They are described in
doc/own_checks.rst and doc/own_sims.rst. On this build the four-state check and the RTL assertions ran and passed
(0a49ab5); the layout checks wait for the routed top.

Known deviations from C.S0002, as the specification states: the short PN
sequences leave out the inserted zero, and the HPSK Walsh rotation and
decimation are not modelled.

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
    make user_demod-eco               # ECO on the routed partition, variant eco
    make signoff                      # every level to GDS, the sign-off command and the own checks (hours)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
