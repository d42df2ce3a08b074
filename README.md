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

The routed top (flow variant `drt`: `base` of commit 2bb139b with 9 and 21
more detailed-routing rounds, commit afd5725), drawn from its GDS by
`make picture-routed FLOW_VARIANT=drt`: the top's own wiring and supply
grid, with the two rows of residual SRAMs, the four partitions and the
standard cells as outlines. It is routed but not clean: 278 violations are
left over the centre bank pair (runs/top_signoff.rst). The placed top is in
[runs/layout_top.png](runs/layout_top.png) and the routed partition in
[runs/layout_partition.png](runs/layout_partition.png).

## Targets and results

Figures come from the runs named in the last column, made at commits
9eb77df to afd5725 (this README's commit and its parents) on the layouts
built from a clean build folder at commit 123151d (partition `base`) and
2bb139b (top `base`); the run records, with the commit of each run, are in
[runs/](runs/index.rst). Sign-off figures use the
sign-off run's own extraction (max RC at the slow corner, min RC at the fast
one) and 5% derates. Bench, coverage and mutant figures come from the last
full CI run unless the row names a sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | partition sign-off, bench (runs/signoff.csv) |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | 12 runs pass | 12 of 12 pass, both levels | both sign-off runs of this session (bench check) |
| coverage, lines and branches | 90% | top 97.9% / 96.8%, partition 98.2% / 97.7%; the coverage checks pass in both sign-off runs of this session | CI run at commit 2ded0ca |
| mutants caught | 26 of 30, 14 of 20 | top 27 / 17, partition 26 / 16; the partition's mutants check passes in its full run | CI run at commit 2ded0ca |
| fingers per antenna | 3 to 5 | 3 | runs/first_synthesis.rst |
| partition cells | locked 34,000, at most 1.5 times | 56,561 in the final netlist, buffers and ties aside (open) | partition sign-off, size check |
| partition utilization | 54% | 54.98% at the floorplan (own outline check), 65% routed | scripts/check_outline.tcl on `base` |
| channels between partitions | at most 50 um | 39.6 to 40.1 um | scripts/check_outline.tcl on the top `base` |
| strip shape | 5:1 | 8,458.6 x 1,743.8 um, 4.85:1 | floorplan of the top |
| scan | full, 4 chains a partition, 5 at the top | 9,719 partition flops in 4 chains (2,429 to 2,430), top chains of 11,275 to 11,279 and 87; the shift simulation passes through every chain of both routed levels | scripts/scan_shift.py on `base`, stage 6_final |
| four-state reset check | no control output unknown after reset | passes on the RTL and both synthesized netlists | scripts/fourstate.sh |
| partition setup, routed | WNS 0 | func slow -0.197 ns (TNS -0.93 ns, 8 endpoints), func fast +1.199, shift slow +1.414, shift fast +3.460 ns on `base`; -0.372 ns on the ECO variant `eco` (open) | partition sign-off on `base`, recorded; runs/partition_signoff.rst |
| partition hold, routed | 0 | fast corner -0.027 ns (TNS -0.095 ns, 12 endpoints) in func and shift, slow corner +0.023 ns on `base`; +0.041 ns on `eco` (open) | same runs |
| partition DRC | no violation | none (the kit's deck, 2.75 hours) | partition sign-off on `base` |
| partition LVS, equivalence, RTL, gate-level simulation, crossings, routing, antenna, structure, grid, macros, power, IR, mutants | pass | pass | partition sign-off on `base` |
| partition slew and capacitance | Liberty and SDC limits | 32 slew and 2 capacitance pins over on `base`, none on `eco` (open) | same runs |
| partition IR drop | 2.0% of 1.2 V (24 mV) | sign-off ir passes; own check 5.17 mV VDD, 5.28 mV VSS at 160 mW | partition sign-off; scripts/ir_drop.tcl on `base` |
| top global routing | no overflow | 54 tiles one track over, left to the detailed router | runs/top_routing.rst |
| top detailed routing and GDS | no violation | routed and written to GDS with 2,187 violations after the flow's 5 rounds (variant `base`, which the sign-off runs read); 9 more rounds on a copy (variant `drt`) leave 1,245 and 21 more after them 278, 275 of them over `u_bank_w1_b1` (open) | runs/top_signoff.rst |
| top setup, routed | WNS 0 | func slow -11.575 ns (TNS -650 ns, 754 endpoints), func typical -3.116, func fast +1.608; shift met, but recovery -3.727 ns (4,803 endpoints) at the slow corner (open) | top sign-off on `base`, runs/top_signoff.rst |
| top hold, routed | 0 | slow -0.539 ns (136 endpoints), fast -0.474 ns (TNS -34.7 ns, 352 endpoints), both modes (open) | same run |
| top slew, capacitance, clocks | limits | 1,023 slew and 330 capacitance pins over at the slow corner; port registers 1.07 ns from the mean clock arrival, 12 clock pins over 150 ps (open) | same run |
| top antenna | pass | 557 nets over the rule, no repair (open) | same run |
| top crossings | pass | pass with the register interface's entries (the full run before them found 83 unlisted) | `--only crossings`, commit 3bf9635 |
| top equivalence, corners, parasitics, power, SDC, structure, placement, grid, size, bench, coverage | pass | pass | top sign-off on `base` |
| top LVS | pass | 35 shorts from the router's shorts, VDD with VSS among them (open) | `--only lvs,ir,levels` on the top `base`, runs/top_signoff.rst |
| top IR drop (sign-off) | 1.0% | VDD passes; VSS 1.41% (16.9 mV) at `clkbuf_leaf_14_clk` (open) | same run |
| top gate-level simulation, RTL against netlist, macros, mutants | pass | pass | `--only gatesim,rtl,macros,mutants` on the top `base` |
| top DRC | no violation | no result: the full run was stopped with the deck still running, and it was not run again on a layout with the router's shorts (open) | runs/top_signoff.rst |
| top levels | pass | fails while the partition's own run fails (open) | `--only lvs,ir,levels` |
| flat timing, both levels | WNS 0 | func slow setup -11.655 ns (1,419 endpoints), hold -0.620 ns; func fast hold -0.539 ns (880 endpoints); shift slow setup -7.675 ns (recovery of `rst_n` into the partitions); shift fast hold -0.539 ns (open) | scripts/flat_timing.tcl on `base` |
| partition port budgets against the top's paths | met | missed at both corners, worst `u_demod2/cfg_rdata[4]` output setup -6.142 ns at the slow corner (open) | scripts/check_budgets.tcl on `base` |
| static IR drop, top and sum | 1.0% (12 mV), 3% together | VDD 6.64 mV, sum 11.81 mV; VSS 315 mV at one clock buffer of the rank (`clkbuf_2_0_0_u_rank/gated_clk`), sum 320 mV (open) | scripts/ir_drop.tcl on `base` |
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
- The top routed to GDS and run through every item of the sign-off command
  but DRC on variant `base` (runs/top_signoff.rst): equivalence, RTL,
  gate-level simulation, macros, mutants, corners, parasitics, power, SDC,
  structure, placement and grid pass, and crossings pass with the register
  interface's entries.
- The own checks run on both routed levels (below), each seen to reject its
  wrong input.

Open:
- The top's routing is not clean. The flow stops its detailed router after
  5 rounds (2,187 violations), and 9 and 21 more rounds on the routed
  database (`make sic_demod-drt-resume`) leave 1,245 and then 278, nearly all shorts
  between the hub's nets and the supply over the west half of SRAM
  `u_bank_w1_b1` and the strip under it. The antenna repair is skipped
  (557 nets over the rule). A keep-out under the SRAM row moved the crowding
  into the channel and was worse (runs/top_routing.rst). The hub's demand
  for Metal5 and TopMetal1 over that pair still has to come down.
- The top misses timing by far: setup -11.6 ns at the slow corner on nets
  that the router took round the crowded centre, with no repair after global
  routing; hold -0.54 ns; 1,023 slew and 330 capacitance pins over; port
  registers 1.07 ns from the mean clock arrival; in `shift`, the bypassed
  reset `rst_n` reaches the flops 3.7 ns late at 40 ns, and flat timing sees
  it 7.7 ns late in the partitions. An ECO on the routed top
  (runs/top_signoff.rst) repaired slew, capacitance and hold on the
  estimate, but its routing began at 72,000 violations and was stopped.
- The partition misses setup on its context read-to-clear path (-0.197 ns
  on `base`, -0.372 ns after the first ECO) and hold by 0.027 ns, and
  `base` has 32 slew and 2 capacitance pins over. A second ECO on `eco`
  with more setup margin routed its changes to 0 violations but did not
  get through its antenna step in this session (runs/partition_signoff.rst).
- The partition's port budgets are missed against the top's paths at both
  corners, worst on the `cfg_` ports (-6.1 ns at the slow corner), on the
  same long routes of the top.
- The top's LVS finds 35 shorts, VDD with VSS among them, all from the
  router's shorts; its VSS drop is 1.41% in the sign-off run and 315 mV at
  one clock buffer of the rank in the own IR check (VDD 6.6 mV), for which
  that short is a likely cause, not yet traced; the kit's
  DRC deck has no result on it; and its levels item fails while the
  partition's own run fails. The full sign-off run of the top was stopped
  by the out-of-memory killer with other runs beside it, and its remaining
  items were run with `--only`, so the top has no record in
  runs/signoff.csv.
- The partition is about three times the plan's estimate of 17,000 cells
  and over the locked ceiling (`user_demod:size`).
- The twelve bench runs took 43 s of simulation at the top in this
  session's sign-off run, over the 40 s that keeps gate-level runs and
  mutants short.
- The strip is 4.85:1 instead of 5:1, since the channel grew from 120 to
  160 um and the space under SRAM row 1 from 20 to 40 um for routing.
- `make signoff` builds the top on the partition's views after the ECO; the
  figures here come from the top built on the views of `base` after its
  tree (runs/top_clock_tree.rst) and signed-off partition `base`, because
  the session's time did not allow the full chain.

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, and `make check-own-faults`
showed each rejection in this session): flat timing across both levels
(`scripts/flat_timing.tcl`), the partition's port budgets against the top's
paths (`scripts/check_budgets.tcl`), utilization and channels
(`scripts/check_outline.tcl`), static IR drop of each level and their sum
(`scripts/ir_drop.tcl`), the scan shift simulation (`scripts/scan_shift.py`)
and the four-state reset check (`scripts/fourstate.sh`). They are described
in doc/own_checks.rst and doc/own_sims.rst. In this session they ran on the
routed `base` of both levels; `make signoff` has not been run end to end.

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
    make picture-routed               # runs/layout_top_routed.png from the routed top's GDS
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
