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

The partition's figures come from its final variant `eco5` (the flow and
its three ECO rounds at eight threads, inputs unchanged since commit
8d1824c). Its full sign-off run passed at commit 0b5bb43, and again on this
machine's rebuild, started at 73f26d4, with the same figures. The top's
routed figures come from its variant `base`, built again at 73f26d4 on the
views and GDS of `eco5` with the SRAM pairs abutted. Its sign-off `--only`
runs were made at 52528b4. Where a row names c6aadb7, the figure is from
the build before (layout of 0a49ab5). Sign-off figures use the sign-off
run's own extraction and 5% derates. The run records, with the commit of
each run, are in [runs/](runs/index.rst). The table stands as of commit
6a4ac18.

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | `--only bench,coverage,mutants` at 75f7478, doc/own_sims.rst |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | every run passes | 15 of 15 at both levels; 13.2 s (partition) and 14.4 s (top) against 40 s | `--only lock,design,bench` at 206954f |
| coverage, lines and branches | 90% | partition 98.6% / 98.0%, top 98.5% / 97.2% | 75f7478 |
| mutants caught | 26 of 30, 14 of 20 | partition 27 / 17, top 28 / 18; every survivor left is argued equivalent (doc/own_sims.rst) | partition full run at 0b5bb43; top `--only mutants` at 206954f |
| partition sign-off, `eco5` | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups, at 0b5bb43 and again at 73f26d4; setup +0.118 ns slow and +2.348 ns fast in func, +6.517 ns in shift; hold +0.247 ns slow, +0.070 ns fast; clock-pin slew 100 ps; LVS clean; DRC with the extra rules clean; IR 1.04 mV (VDD) | `signoff run signoff/user_demod.toml --record -j 5` at 0b5bb43, runs/partition_signoff.rst |
| partition cells | locked 114,000 | 56,561 | same run |
| die area and aspect | at most 14.5 mm2, 4.95 to 5.05 | 14.30 mm2, 5.00:1 | runs/top_floorplan.rst |
| top global routing | no overflow | none; setup -0.28 ns (4 endpoints), hold +0.19 ns on the flow's estimate | top `base` on `eco5` at 0a49ab5, runs/top_floorplan.rst |
| top setup, routed | WNS 0 | -1.198 ns at the slow corner in func, 54 endpoints, TNS -12.34 ns, on the top rebuilt at 73f26d4 (-1.562 ns on the build before), behind hold cells on shared register outputs (open) | `--only parasitics,slack,electrical,clocks,antenna` at 52528b4 |
| top hold, routed | 0 | -0.049 ns fast, 5 endpoints on scan hops in pass_seq (open) | same |
| top slew, capacitance, fanout | limits | 5 SRAM pins over the slew limit (0.777 ns against 0.595), none over capacitance or fanout (open) | `--only` at 52528b4 |
| top antennas | pass | 2 nets over the rule at hold cells on the rebuilt top (`--only` at 52528b4); the stricter deck gave 28 markers over 220 on the build before, worst ratio 391.5 (open) | `make check-antenna-strict` at c6aadb7 |
| top clocks | 150 ps slew, 0.5 ns port spread | 4 pins at up to 269.5 ps, port registers up to 1.020 ns from the mean (open) | `--only` at 52528b4 |
| top LVS | pass | passes, 11 of 11 | `--only drc,lvs` at 52528b4 |
| top DRC | no marker | 1 marker (M2.b) on the rebuilt top, whose abutted SRAM pairs removed the 40 well-rule markers (open) | `--only drc,lvs` at 52528b4 |
| top levels | pass | the partition's passing run went with its machine and must be made again; the top has no full run (open) | signoff/pending |
| flat timing | met | func slow setup -1.660 ns, fast hold -0.209 ns, shift slow setup -0.576 ns on the reset bypass (open) | `make check-flat` on top `base` at c6aadb7 |
| port budgets, IR sum, scan shift | met, 36 mV | not run on the single-row top (open) | signoff/pending |
| four-state check, RTL assertions | pass | pass (RTL and netlist; 12 runs with the select and region-reset checks) | `make check-four-state check-rtl` at 0a49ab5 |
| late change, instance share | at most 3% | 165 cells added, 0.226% of the start's instances | `make user_demod-weco` on `eco5` at 493a2bd, runs/eco_weight.rst |
| late change, sign-off | SIGNOFF PASS | full run at 73f26d4: SIGNOFF FAIL with 26 groups passed, mutants 26 of 30 now over the bar; size, equiv and gatesim failed because `make eco-synth` had not been run, and pass on their own once it was (`--only size,equiv,gatesim`); the run before, at 493a2bd, had 28 groups passed: setup +0.008 ns, hold +0.068 ns, frozen, equiv and slew pass; mutants caught 25 of 30 against the bar of 85%, since the ECO bench had left out two of the frozen bench's runs (open) | `signoff run signoff/user_demod_eco.toml --record -j 3` at 493a2bd, runs/eco_weight.rst |

## What is closed and what is open

The partition `user_demod` is signed off: its final variant `eco5` ended
its full run in `SIGNOFF PASS` (commit 0b5bb43). The top is not signed off,
and `make signoff` has not run end to end. Every open item stands in
[signoff/pending](signoff/pending).

Closed:
- The specification, interface, design review table, reference model and
  generated cases, with the late change's weight field and its cases.
- The RTL of both levels at full size after the single-row floorplan's
  changes. The bench matches the model in every run at both levels, and
  coverage and mutants pass their bars.
- The partition, SIGNOFF PASS on `eco5`.
- The single-row floorplan at 5.00:1 and 14.30 mm2, globally routed with no
  overflow, and the routed top's LVS and signoff antenna item.
- The late change as a scripted ECO on `eco5`, at 0.226% of the instances,
  met in setup, hold and slew at sign-off.
- `make handoff` writes GDS, LEF, Liberty per corner, netlists, SPEF per
  corner and SDC per mode for both levels (doc/integration.rst).

Open (each row of [signoff/pending](signoff/pending)):
- The routed top's setup (-1.198 ns), hold (-0.049 ns), five slew pins,
  clock-pin slew (269.5 ps) and port-register spread (1.020 ns), read on the
  top rebuilt at 73f26d4 (`--only` run at 52528b4). The fix is the top's ECO
  on its routed database: `make sic_demod-top-eco`, with clock repeaters, the
  hold-chain split and a timing round that carries the reset budget. It has
  not run.
- The top's antenna item: two nets at `u_rep0` hold cells (ratios 219.9 and
  257.3 against 200).
- The top's DRC: one M2.b marker, not yet traced. The abutted SRAM pairs
  removed the 40 well-rule markers.
- The strict antenna deck on the top's GDS: 28 markers on the build before,
  and no finished reading on this one.
- Flat timing (the reset bypass in shift is 0.58 ns over on the build
  before), port budgets, IR and scan shift on the final layouts.
- The late change's full run: SIGNOFF FAIL at 73f26d4, only because its
  synthesized netlist had not been built. Size, equiv and gatesim pass
  once it is. The top on the changed partition has not been built.
- The top's full run, and with it the levels item.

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
doc/own_checks.rst and doc/own_sims.rst. The four-state check and the RTL assertions ran and passed (0a49ab5). On
the routed top on `eco5`, flat timing and the strict antenna deck ran and
failed (c6aadb7, figures above); port budgets, IR and scan shift have not
run on it.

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
