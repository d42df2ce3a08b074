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
on the views and GDS of the partition's final variant `eco5`), drawn by
`make picture-routed`: the twelve residual SRAMs in one row along the
north edge, the 368 um channel with the top's logic, and the four
partitions. The routed partition is in
[runs/layout_partition_routed.png](runs/layout_partition_routed.png).
The die is 8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1.

## Targets and results

Figures come from the build of `make signoff NUM_CORES=8` started from an
empty build folder at commit 75f7478, and from the top's trial `ant` (the
same RTL and settings with antenna repair after global routing, now
committed in 3692781, on views of the partition `base` after its clock
tree), unless the run column names another. Sign-off figures use the
sign-off run's own extraction and 5% derates. The run records, with the
commit of each run, are in [runs/](runs/index.rst).

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | `--only bench,coverage,mutants` at 75f7478, doc/own_sims.rst |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | every run passes | 15 of 15 at both levels; bench time 15.2 s (partition) and 11.8 s (top) against 40 s | same runs |
| coverage, lines and branches | 90% | partition 98.6% / 98.0%, top 98.5% / 97.2% | same runs |
| mutants caught | 26 of 30, 14 of 20 | partition 26 / 16, top 28 / 18; one partition survivor (`finger.sv:229`) is not equivalent and has no test yet (doc/own_sims.rst) | same runs |
| partition cells | locked 114,000 | passes (size item) | partition runs, runs/partition_signoff.rst |
| die area and aspect | at most 14.5 mm2, 4.95 to 5.05 | 14.30 mm2, 5.00:1 | floorplan of the top, runs/top_floorplan.rst |
| floorplan and scan targets | runs/top_floorplan.rst | 22 of 22 partition, 59 of 59 top items | `make check-floorplan` on partition `base` and top `ant` at 682552c |
| top global routing | no overflow | none; setup +0.115 ns, hold -0.057 ns on the flow's estimate | `make signoff`, top `base` |
| top detailed routing | no violation | none after 7 rounds (32 min at 8 threads) | same |
| top antennas | pass | 17 nets left after three rounds of the flow's repair; 9 on `ant` in the sign-off check (open) | same; trial `ant` |
| top setup, routed | WNS 0 | func slow -1.350 ns (66 endpoints, TNS -29.07 ns) on the residual select chain between banks; -1.52 ns in the flow's report on `base` (open) | `--only` run on `ant`, runs/top_floorplan.rst |
| top hold, routed | 0 | fast -0.157 ns (106 endpoints), slow -0.198 ns (open) | same |
| top slew and capacitance | limits | 524 slew and 272 capacitance pins over at the slow corner, the same chain nets (open) | same |
| top clocks | 150 ps slew, 0.5 ns port spread | 3 pins at up to 195.6 ps, 7 port registers over at the slow corner (open) | same |
| partition setup and hold, routed | WNS 0 | each ECO round read the one before on the sign-off extraction: `base` -0.20 / -0.03 ns, `eco3` -0.41 / +0.06 ns, `eco4` -3.39 ns with the reset bypass budget / +0.05 ns; `eco5` has no sign-off reading of this build yet | `make signoff`, runs/partition_signoff.rst |
| partition sign-off, every item | SIGNOFF PASS | not run to the end on this build; an earlier build of the same settings passed 23 items, slack and electrical among them, before its machine was lost (runs/partition_signoff.rst) | open |
| top LVS, DRC, IR, levels | pass | not run on the single-row top; on the old floorplan (`wide0`, b0d7f33) LVS had no short or open and DRC markers lay only in the kit's context SRAM | runs/top_signoff.rst |
| flat timing, port budgets, IR sum | met, 36 mV | not run on the single-row top; on the old floorplan all missed (signoff/pending) | open |
| late change, instance share | at most 3% | 120 cells added (0.165%) by the ECO stage on the routed partition `base` | `make user_demod-weco` at 36eaef8, runs/eco_weight.rst |
| late change, timing | WNS 0 | -0.52 ns on the new path in its first run on `base`; the tightened repair has not finished a run (open) | same |

## What is closed and what is open

The design is not signed off: no level has a `SIGNOFF PASS`, and `make
signoff` has not run end to end. Every open item stands in
[signoff/pending](signoff/pending).

Closed:
- The specification, interface, design review table, reference model and
  generated cases, with the late change's weight field, its rounding and
  its cases (w = 0, 3, 5, 8, codes above 8, writes during the user's pass).
- The RTL of both levels at full size after the single-row floorplan's
  changes (residual select chain, drop-point stages, retimed reset release,
  DR-10 to DR-18). The bench matches the model in every run at both levels,
  and coverage and mutants pass their bars.
- The single-row floorplan at 5.00:1 and 14.30 mm2: global routing with no
  overflow, detailed routing with no violation in 7 rounds.
- The partition rebuilt from an empty build folder through its three ECO
  rounds, repeating the earlier build's figures for `base`.
- `make` keeps a stage whose inputs' content is unchanged: each file is dated
  by its last commit, and the partition's ECO rounds are file targets.

Open:
- The top misses setup by 1.35 ns on the residual select chain, whose
  `a21o_1` links drive 1.4 mm of wire between banks unbuffered, a load the
  flow's estimate after global routing did not show. The same nets give the
  slew and capacitance misses. The scripted ECO on the routed top buffers
  them on the sign-off extraction, but its run on `ant` (variant `antE`) met
  hold and the antenna rule and made setup worse (-3.33 ns on the broadcast
  bus it routed again), as on the old floorplan, so it is not used. The
  next fix is before routing: repeaters on the chain and broadcast nets that
  the flow's estimate sees (runs/top_floorplan.rst).
- The top's hold (-0.157 ns on the drop-point scan inputs), clock slew and
  port-register spread, and 9 to 17 antenna nets after the flow's rounds.
- The partition's full sign-off run on `eco5` of this build, then the top's
  full run, LVS and DRC on the single-row top, and the own checks (flat
  timing, port budgets, IR per level and summed, outline, scan shift,
  four-state) on the final layouts.
- The late change's ECO on `eco5` and its own full sign-off run
  (signoff/user_demod_eco.toml), which have not run.
- The top's DRC keeps its `tool:` row: the command reads the kit's context
  SRAM inside the partition's GDS at the top, and `make check-drc-markers`
  stands in.

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, `make check-own-faults`):
flat timing across both levels (`scripts/flat_timing.tcl`), the partition's
port budgets against the top's paths at every mode and corner
(`scripts/check_budgets.tcl`), utilization and channels
(`scripts/check_outline.tcl`), static IR drop of each level and their sum
with the rail check (`scripts/ir_drop.tcl`), the scan shift simulation
(`scripts/scan_shift.py`), the four-state reset check
(`scripts/fourstate.sh`), the RTL assertions (`make check-rtl`), the
late change's instance share (`make check-eco-share`) and the DRC marker
check (`scripts/check_drc_markers.py`). They are described in
doc/own_checks.rst and doc/own_sims.rst. On this build only the floorplan
check and its fault case ran (682552c).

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
