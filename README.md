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

The routed top (flow variant `wide0`: the floorplan of commit 6c1c58a with
a 240 um channel and an 80 um strip under SRAM row 1, routed without the
flow's antenna repair), drawn from its GDS by the KLayout script of
commit c75fdc2 (`make picture-routed` now draws from the databases): the
top's own wiring and supply grid, with the two rows of residual SRAMs, the four partitions and the
standard cells as outlines. Its detailed routing ended with no violation
(runs/top_routing.rst). The placed top is in
[runs/layout_top.png](runs/layout_top.png) and the routed partition in
[runs/layout_partition.png](runs/layout_partition.png).

## Targets and results

Figures come from the runs named in the last column. The partition's come
from its layout built at commit 123151d (`base`) and its full sign-off run
at 9eb77df, and from the `--only` run of its ECO variant `eco4` (eco.tcl
of commit d876eda, two rounds on `base`). The top's come from flow variant `wide0`, built from a clean
variant folder on the settings of commit 6c1c58a, with the one difference
that its antenna repair after detailed routing was left out
(`SKIP_ANTENNA_REPAIR_POST_DRT=1` on the command line; the committed
setting repairs), and from its full sign-off run, `signoff run
signoff/sic_demod.toml -D variant=wide0 -D partition=base -j 4 --record`
at commit b0d7f33, which wrote the top's record to runs/signoff.csv; the
earlier top figures (variants `base` and `drt`, and the `--only` run of
`wide0` at 0121a6d, which gave the same figures) are in
runs/top_signoff.rst. The
run records, with the commit of each run, are in [runs/](runs/index.rst).
Sign-off figures use the sign-off run's own extraction (max RC at the slow
corner, min RC at the fast one) and 5% derates. Bench, coverage and mutant
figures come from the last full CI run unless the row names a sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | partition sign-off, bench (runs/signoff.csv) |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | 12 runs pass | 12 of 12 pass, both levels | partition sign-off at 9eb77df and the top's full run at b0d7f33 (bench check) |
| coverage, lines and branches | 90% | top 97.9% / 96.8%, partition 98.2% / 97.7%; the coverage checks pass in both full sign-off runs (9eb77df, b0d7f33) | CI run at commit 2ded0ca |
| mutants caught | 26 of 30, 14 of 20 | top 27 / 17, partition 26 / 16; the partition's mutants check passes in its full run | CI run at commit 2ded0ca |
| fingers per antenna | 3 to 5 | 3 | runs/first_synthesis.rst |
| partition cells | locked 34,000, at most 1.5 times | 56,561 in the final netlist, buffers and ties aside (open) | partition sign-off, size check |
| partition utilization | 54% | 54.98% at the floorplan (own outline check), 65% routed | scripts/check_outline.tcl on `base` |
| channels between partitions | at most 50 um | 39.6 to 40.1 um | scripts/check_outline.tcl on the top `base` and `wide0` (`OUTLINE_TOP` set to its 3_place.odb) |
| strip shape | 5:1 | 8,458.6 x 1,864.8 um, 4.54:1 (open: the channel and the strip under row 1 were widened for routing) | floorplan of the top, runs/top_routing.rst |
| scan | full, 4 chains a partition, 5 at the top | 9,719 partition flops in 4 chains (2,429 to 2,430), top chains of 11,275 to 11,279 and 87; the shift simulation passes through every chain of both routed levels | scripts/scan_shift.py on `base`, stage 6_final |
| four-state reset check | no control output unknown after reset | passes on the RTL and both synthesized netlists | scripts/fourstate.sh |
| partition setup, routed | WNS 0 | met on the ECO variant `eco4`: func slow +0.116 ns, func fast +2.341 ns, shift slow +5.517 ns; on `base` func slow -0.197 ns (TNS -0.93 ns, 8 endpoints) | `--only` run of `eco4` (runs/partition_signoff.rst); full run of `base`, recorded |
| partition hold, routed | 0 | met on `eco4`: fast +0.080 ns, slow +0.245 ns, both modes; on `base` fast -0.027 ns (TNS -0.095 ns, 12 endpoints) | same runs |
| partition DRC | no violation | none on `base` (the kit's deck with its extra rules, 2.75 hours); not run on `eco4` | partition sign-off on `base` |
| partition LVS, equivalence, RTL, gate-level simulation, crossings, routing, antenna, structure, grid, macros, power, IR, mutants | pass | pass on `base`; on `eco4` LVS, equivalence, crossings, routing, antenna, structure, grid, macros, power and IR pass, and RTL, gate-level simulation and mutants were not run | partition sign-off on `base`; `--only` run of `eco4` |
| partition slew and capacitance | Liberty and SDC limits | none over on `eco4`; 32 slew and 2 capacitance pins over on `base` | `--only` run of `eco4`; full run of `base` |
| partition IR drop | 2.0% of 1.2 V (24 mV) | sign-off ir passes; own check 5.17 mV VDD, 5.28 mV VSS at 160 mW | partition sign-off; scripts/ir_drop.tcl on `base` |
| top global routing | no overflow | none, and the repairs after it ran (variant `wide`; 54 tiles over with the 160 um channel) | runs/top_routing.rst |
| top detailed routing and GDS | no violation | none after 20 rounds (variant `wide0`, 1 h 14 min at 5 threads), written to GDS; the sign-off routing check passes | runs/top_routing.rst; full run of the top on `wide0`, runs/top_signoff.rst |
| top setup, routed | WNS 0 | func slow -6.195 ns (TNS -488.2 ns, 815 endpoints), func typical -0.047 ns (1 endpoint); shift slow -0.757 ns on `rst_n` into `u_demod3`, recovery -0.544 ns in func and -5.024 ns in shift (6,034 endpoints) (open) | full run of the top on `wide0`, runs/top_signoff.rst |
| top hold, routed | 0 | slow -0.202 ns (9 endpoints), fast -0.122 ns (TNS -0.61 ns, 15 endpoints), both modes (open) | same run |
| top slew, capacitance, clocks | limits | 562 slew and 193 capacitance pins over at the slow corner; 6 clock pins over 150 ps at the typical corner; port registers within 0.5 ns of the mean arrival (open) | same run |
| top antenna | pass | 353 nets over the rule: `wide0` was routed without the antenna repair (open) | same run |
| top equivalence, corners, parasitics, power, SDC, structure, placement, grid, size, macros, crossings, routing, IR | pass | pass; IR VDD 0.53% (6.38 mV), VSS 0.51% (6.13 mV); power 143.6 mW | full run of the top on `wide0`, runs/top_signoff.rst |
| top LVS | pass | no short or open: 11 of 12 items pass; the partition counts as unchecked inside until its own run passes (open) | full run of the top on `wide0`, runs/top_signoff.rst |
| top gate-level simulation, RTL against netlist, mutants, bench, coverage | pass | pass on `wide0`: gate-level 24 of 24, mutants 27 of 30 and 17 of 20, coverage 97.89% lines and 96.81% branches | full run of the top on `wide0`, runs/top_signoff.rst |
| top DRC | no violation | the kit's main rules: 4,096 markers, all `metal1_pin_Offgrid` inside the kit's context SRAM in the four partitions (1,024 each, as on the kit's own GDS of that SRAM); none elsewhere. Open as a `tool:` row: the command takes the kit's SRAM as a black box in the partition's run but not inside the partition's GDS at the top; `make check-drc-markers` stands in and passes. The extra rules are not run on the top, as at a release | full run of the top on `wide0`, runs/top_signoff.rst |
| top levels | pass | fails while the partition's own run fails (open) | full run of the top on `wide0`, runs/top_signoff.rst |
| flat timing, both levels | WNS 0 | on the top `wide0` with partition `base`: func slow setup -6.583 ns (1,439 endpoints), hold -0.236 ns; func fast hold -0.143 ns (282 endpoints); shift slow setup -9.873 ns (`rst_n` into the partitions' resets, 33,618 endpoints); shift fast hold -0.143 ns (open) | scripts/flat_timing.tcl (`make check-flat`) on the `--only` run of `wide0` |
| partition port budgets against the top's paths | met | missed at the slow corner, worst `u_demod2/cfg_rdata[18]` output setup -5.478 ns, `pw_valid` -2.828 ns, `scan_in[2]` input setup -0.504 ns; the fast corner was not reached, since the check stops at the first corner that fails (open) | scripts/check_budgets.tcl on `wide0` |
| static IR drop, top and sum | 1.0% (12 mV), 3% together | top VDD 80.80 mV at one cell, `u_pass_seq/wire10659` (x 4,052 um, y 1,164 um, at the edge of SRAM row 1's halo), average 0.37 mV (the sign-off IR item reads 6.38 mV); VSS 34.50 mV at a fill cell in the merge band (x 3,455 um, y 42 um); summed with the partition VDD 85.97 mV and VSS 39.78 mV against 36 mV (open). Both spots lie on rails that the grid left without via stacks along a keep-out (runs/top_ir_rails.rst); with the grid rebuilt at a 6 um keep-out the trial reads VDD 13.30 mV, VSS 4.28 mV, sums 18.47 and 9.56 mV | scripts/ir_drop.tcl on `wide0` |
| late change (ECO), trial synthesis | at most 3% of the partition | 149 cells against 1,632 | runs/eco_trial.rst, commit 03cdeec |

## What is closed and what is open

The design is not signed off: no level has a `SIGNOFF PASS`. Every open
item stands in [signoff/pending](signoff/pending).

RTL freeze: the RTL is frozen at commit e1b4123. From there on a change to
rtl/ names, in its commit, the report, review item or failing test that
calls for it. The reports point at three candidates, none changed yet: the
rank's clock-gate enable, which is combinational from the pass sequencer and
the partitions' reports (-0.86 ns at the gate after the tree); the register
interface's clock-gate enable and the context access acknowledge, which run
combinationally from the farthest partition across the strip to `reg_if`
(-0.48 ns at `u_reg_if/_296_/GATE` after the tree, runs/top_routing.rst);
and the partition's context read-to-clear path (`u_ctx/rd_q` or
`u_ctx/address_q` to `u_ctx/clear_estimates`), the worst setup path of every
routed partition (runs/partition_signoff.rst).

Closed:
- The specification, the interface, the design review table with its
  covering runs, the reference model and twelve generated cases.
- The RTL of both levels at full size; the testbench matches the model bit
  for bit in all twelve runs at both levels, and coverage and mutants pass
  their bars.
- Scan at both levels, inserted and stitched by the flow's own scripts and
  traced by the floorplan check; the shift simulation passes through every
  chain of both routed levels, and the four-state check passes.
- The partition routed to GDS and run through the whole sign-off command on
  variant `base`: DRC (no violation), LVS, equivalence, RTL, gate-level
  simulation, crossings, routing, antenna, grid, macros, power, IR and
  mutants pass; its figures are in runs/signoff.csv.
- The top routed to GDS with no detailed-routing violation (variant
  `wide0`, on the floorplan with the 240 um channel) and run through the
  whole sign-off command with its record (commit b0d7f33): routing, grid,
  IR (0.53% VDD, 0.51% VSS), macros, placement, equivalence, crossings,
  structure, corners, parasitics, power, SDC, constrained, exceptions,
  bench, coverage, gate-level simulation, RTL and mutants pass; the port
  registers lie within 0.5 ns of the mean clock arrival. Every item that
  fails stands in signoff/pending (runs/top_signoff.rst).
- The own checks run on both routed levels (below), each seen to reject its
  wrong input.

Open:
- The top misses timing: setup -6.2 ns at the slow corner (815 endpoints,
  -0.047 ns at the typical corner) and 562 slew and 193 capacitance pins
  over, on the reset synchronisers' `rst_n` inputs and on a few nets that
  the last incremental global route took round the hub; hold -0.20 ns; in
  `shift` the bypassed `rst_n` reaches 6,034 resets up to 5.0 ns late. The
  repairs after global routing had met setup on the estimate before the hold
  buffers were legalized (runs/top_routing.rst). An ECO on the routed top
  (`make sic_demod-eco`, variant `wide0eco`) routed its 1,781 changed cells
  to no violation but made setup worse (-10.3 ns), since it routes again
  every net of a changed cell and some went round the hub
  (runs/top_signoff.rst); it is not used. The ECO script now holds
  unchanged cells in place and buffers `scan_mode`, whose port drives 22
  loads over 7.4 mm unbuffered (the worst slew pin); its second run on the
  top (`wide0e2`, 621 changed cells, 1,268 nets) routed clean and then
  through one antenna round, and was stopped in its second antenna route,
  with no database (runs/top_signoff.rst).
- The top's antennas: `wide0` was routed without the flow's antenna repair
  (353 nets over the rule). The committed setting repairs; its run
  (variant `wide`) was still in its second repair round at the end of the
  session.
- The top's DRC item fails on 4,096 markers of the kit's own context SRAM
  inside the partitions (`tool:` row; `make check-drc-markers` stands in
  and finds no marker elsewhere). The kit's extra DRC rules are not run on
  the top (signoff/sic_demod.toml), as a release run of a block of this
  size leaves them out too; the partition's run of commit 9eb77df passed
  them. The density rules were not run. LVS on `wide0` finds no short or
  open, but counts the partition as unchecked inside until its own run
  passes.
- The partition's ECO variant `eco4` (two ECO rounds on `base`, the
  second resizing only) meets setup (+0.116 ns), hold (+0.080 ns) and the
  slew and capacitance limits in an `--only` run, with LVS, routing and
  antenna clean (runs/partition_signoff.rst), so the rows for the
  partition's slack and electrical items are removed. It has had no full
  run yet (DRC, RTL, gate-level simulation, mutants, record), and the top
  is still built and signed off on the views and GDS of `base`, whose full
  run missed setup by 0.197 ns and hold by 0.027 ns.
- The partition's port budgets are missed against the top's paths at both
  corners, worst on the `cfg_` ports (-6.1 ns at the slow corner), on the
  same long routes of the top.
- The top's levels item fails while the partition's own run fails.
- The partition is about three times the plan's estimate of 17,000 cells
  and over the locked ceiling (`user_demod:size`).
- The twelve bench runs took 43 s of simulation at the top in its full
  sign-off run (b0d7f33), over the 40 s that keeps gate-level runs and
  mutants short.
- The strip is 4.54:1 instead of 5:1, since the channel grew from the
  plan's 120 to 240 um and the space under SRAM row 1 from 20 to 80 um for
  routing (runs/top_routing.rst).
- The top's full run ended `SIGNOFF FAIL` only because its pending row for
  the record had nothing failing under it (the run wrote the record); the
  row is removed, and no run has shown the `OPEN` verdict since.
- `make signoff` builds the partition's two ECO rounds (`eco3`, `eco4`)
  and the top on the views of `eco4`, with the committed antenna repair,
  and signs off the top without an ECO of its own; it has not been run end
  to end. The top's figures here come from the top built on the views of
  `base` after its tree and signed off with the partition `base`.

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects; `make check-own-faults`
showed each rejection at commit 8c44498, and the marker check's rejection
was run on its own at commit 657e5a0): flat timing across both levels
(`scripts/flat_timing.tcl`), the partition's port budgets against the top's
paths (`scripts/check_budgets.tcl`), utilization and channels
(`scripts/check_outline.tcl`), static IR drop of each level and their sum
(`scripts/ir_drop.tcl`), the scan shift simulation (`scripts/scan_shift.py`),
the four-state reset check (`scripts/fourstate.sh`) and, standing in for the
top's DRC item, the place of each DRC marker against the kit's SRAMs
(`scripts/check_drc_markers.py`). They are described
in doc/own_checks.rst and doc/own_sims.rst. Flat timing, the port budgets
and the top's IR check last ran on the routed top `wide0` with the routed
partition `base`, and the DRC marker check on the DRC databases of the
top's full run (its bad input was run on its own, not through
`make check-own-faults`); the scan shift simulation, the four-state check, the
outline check and `make check-own-faults` last ran on `base` of both levels
(commit 8c44498), and not on `wide0`. `make signoff` has not been run end
to end.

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
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
