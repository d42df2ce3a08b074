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

![Placed top level](runs/layout_top.png)

The top after placement (flow variant `final`, commit 5f6aa97): the two rows
of residual SRAMs (orange, bank pairs at the partition pitch) over the four
partitions (grey blocks), the top's own cells in the channel and the drop
gaps. The partition alone is in [runs/layout_partition.png](runs/layout_partition.png).
Routing, the clock tree and the GDS are not built yet.

## Targets and results

Figures come from commit ff63e6d unless the run column names another; the
records are in [runs/](runs/index.rst). Placement figures use the placer's
parasitic estimate at the slow corner (1.08 V, 125 C, 5% derates).

| target | limit | measured | run |
|---|---|---|---|
| pass length (`bench_pass_cycles`) | at most 2,048 cycles | 1,808 | `signoff run --only design,bench`, workload |
| window finish (`bench_window_cycles`) | at most 58,982 cycles | 43,624 | same run |
| testbench against the model | 12 runs pass | 12 of 12 pass, both levels | same run |
| coverage, lines and branches | 90% | top 97.9% / 96.8%, partition 98.2% / 97.7% | CI run at commit 2ded0ca |
| mutants caught | 26 of 30, 14 of 20 | top 27 / 17, partition 26 / 16 | CI run at commit 2ded0ca |
| chip path, read address to accumulator | at most 8 cycles, subtract-and-saturate in one | 7 cycles, one | RTL |
| fingers per antenna | 3 to 5 | 3 | runs/first_synthesis.rst |
| partition cells | planned 17,000, locked 34,000 | 60,809 (open) | flow synthesis, commit 1db4d6d |
| top cells of its own | planned 13,000, locked 26,000 | 13,888 (Yosys with clock gates) | commit a622218 |
| partition utilization | 54% | 53.8% at the floorplan, 57.4% placed | variant `final`, 1db4d6d |
| channels between partitions | at most 50 um | 39.6 to 40.1 um | floorplan check, commit 5f6aa97 |
| read register to its `A_DOUT` pin | 300 um | all 384 bits within 67.8 um | floorplan check, commit 5f6aa97 |
| strip shape | 5:1 | 7,978.6 x 1,615.3 um (4.94:1) | commit 5f6aa97 |
| partition setup, placed | WNS -0.42 ns or better | +0.22 ns, TNS 0 | runs/partition_timing.rst |
| top setup, placed | WNS -0.42 ns or better | +0.009 ns, TNS 0, after the top's setup repair at placement (-2.39 ns before it) | runs/top_timing.rst, commit 5f6aa97 |
| hold, IR drop, DRC, LVS, flat timing | sign-off | not run: the flow stops at placement | |
| late change (ECO), trial synthesis | at most 3% of the partition | 149 cells against 1,632 | runs/eco_trial.rst, commit 03cdeec |

## What is closed and what is open

The design is not signed off: no level has a `SIGNOFF PASS`, and the flow
stops at placement. Every open item stands in [signoff/pending](signoff/pending).

Closed:
- The specification, the interface, the design review table with its
  covering runs, the reference model and twelve generated cases.
- The RTL of both levels at full size; the testbench matches the model
  bit for bit in all twelve runs at both levels, and coverage and mutants
  pass their bars.
- Constraints of both modes at both levels, the flow through placement with
  the project's own floorplan, pins, regions and power grids, and CI
  (`.ci/run`, last run at commit 2ded0ca: 11 passed, 0 failed in 29 min on
  15 cores).
- Placed setup timing of both levels at the slow corner: the partition
  before any repair, the top after one setup repair at the end of its
  placement step.

Open:
- The partition is about three times the plan's estimate of 17,000 cells
  and over the locked ceiling (`user_demod:size`).
- Scan chains, the clock trees, routing, GDS, hold, IR drop, DRC, LVS, flat
  timing, the hand-off views from the final databases and `make signoff`.
- The twelve bench runs take 35 to 40 s of simulation in CI (39.8 s at the
  top at commit 2ded0ca) and 46 s on a loaded machine, at the edge of the 40 s
  that keeps gate-level runs and mutants short.
- The placer's routing estimate at the top reports overflow in 58% of its
  tiles, mostly over macros; global routing will tell.

Known deviations from C.S0002, as the specification states: the short PN
sequences leave out the inserted zero, and the HPSK Walsh rotation and
decimation are not modelled.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sic_demod` (top) and `user_demod` (partition) |
| tb/ | self-checking testbench, twelve runs from tests/cases/ |
| model/ | bit-exact reference model and the case generator |
| tests/ | model tests (pytest), generated cases, wrong inputs for the own checks |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks per level |
| scripts/ | floorplan check, flow-log check, ECO trial, layout picture |
| eco/ | the late change as a patch on the frozen RTL |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3 with
NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

    bash .ci/run                      # what CI runs on every landing
    make user_demod-place             # partition through placement
    make sic_demod-place              # top through placement, on the partition's views
    make check-floorplan              # floorplan and scan targets of the placed levels
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
