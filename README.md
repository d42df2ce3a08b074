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

The routed top as it was signed off before the RTL faults below were
mended (variant `teco6`, commit 0c111b8, drawn by `make picture-routed
FLOW_VARIANT=teco6 PARTITION_VARIANT=eco5`; its final `teco7` adds one
diode): the twelve residual SRAMs in one row along the
north edge, the channel with the top's logic, and the four partitions. Die
8,458.56 x 1,690.92 um, 14.30 mm2 at 5.00:1. The placed total is about
240,000 cells (4 x 56,561 in the partitions and about 14,000 of the top's
own logic, buffers and ties aside), against the mission's estimate of
81,000, which counted 17,000 cells a partition: synthesis gave about 57,000
a partition at three fingers per antenna (specification, Partition size).

## Targets and results

Seven faults of the RTL (the rank after a dropped window, BIST during
passes, long strobe bursts, a strobe while a window waits for its chip-0
state, two resets of one side of the register crossing, and asynchronous
resets at the SRAM pins) were mended at both levels, each with a test that
fails before the mend (runs/mended_rtl.rst, doc/own_sims.rst). Both levels
must therefore be laid out again. The partition has been, before and after
the late change: `eco5` and `weco` (the weight ECO on `eco5`) below come
from the mended RTL. The top's base has been routed again on the mended
RTL, but not its ECO rounds, so it has no sign-off verdict on it (below).

Sign-off figures are the sign-off command's, with its own extraction and 5%
derates, worst over every endpoint of the mode and corner; the commit is
the one that the run started from. Records: [runs/](runs/index.rst).

| target | limit | before the late change | after it | run |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS** (28 groups) | **PASS** (29 groups, frozen 6 of 6) | `signoff run signoff/user_demod.toml --record -j 4` at 5659899 and `signoff/user_demod_eco.toml --record -j 3` on 6c64755's files, on the partition built by `make release-partition` and `make release-weight` from ee15c38's partition RTL (runs/mended_rtl.rst) |
| partition setup, func slow / typ / fast | 0 | +0.036 / +0.954 / +1.129 ns | +0.035 / +0.954 / +1.129 ns | same runs |
| partition hold, func slow / fast | 0 | +0.259 / +0.047 ns | +0.259 / +0.048 ns | same runs |
| partition setup / hold, shift slow / fast | 0 | +2.924 / +0.047 ns | +2.925 / +0.048 ns | same runs |
| partition cells | at most 114,000 | 57,037 | 56,967 (the command's logic count) | same runs |
| partition DRC, LVS, mutants | 0, clean, 85% and 70% | 0, 10 of 10, 86.7% and 85.0% | 0, 10 of 10, 86.7% and 85.0% | same runs |
| partition IR drop | 12 mV | 0.91 mV | 0.91 mV | same runs |
| late change, changed instances | at most 3% | n/a | 194 added, 0.262% | `make release-weight` at 6c64755's flow (check-eco-share) |
| top sign-off, both columns | SIGNOFF PASS | OPEN: base routed, ECO rounds not run; the base misses setup by 3.861 ns | OPEN: not built | `signoff run signoff/sic_demod.toml --only parasitics,slack,clocks,electrical -D variant=base` at d289fd1 |
| mutants caught, top | 85% and 70% | 93.3% and 90.0% | not run on the patched RTL | `signoff run signoff/sic_demod.toml --only lock,design,bench,coverage,mutants -j 3` at d289fd1 |
| pass length, window finish | 2,048, 58,982 cycles | 1,808, 43,624 | same | bench in the runs above |

The top's other targets (setup and hold at every mode and corner, DRC,
LVS, die area and aspect, flat timing, port budgets, IR drop of the top and
of both levels, scan shift and the strict antenna deck) were last met on the
RTL before the mend: the top `teco7` at 7cfead5 was SIGNOFF PASS (30
groups), and its own checks passed there (runs/top_signoff.rst). On the
mended RTL only the base's timing has been measured.

## What is signed off and what is open

Signed off (SIGNOFF PASS) on the mended RTL: the partition before the late
change (`eco5`) and after it (`weco`, 0.262% of the instances changed).

Open, each in [signoff/pending](signoff/pending) or below:
- The top on the mended RTL. Its flow's first run on 875412f stopped at
  global routing with setup at -1.54 ns on `u_fe_in/owed_q[7]`, where the
  repair had strung 58 buffers on the new 56-bit count of owed time steps;
  `fe_in` now counts whole windows and steps within one (d289fd1, proved
  equal to the 56-bit count). The second run, on d289fd1, routed the base
  with no overflow and no router violation; its final report reads setup
  at -3.16 ns (64 endpoints), on the chip path's subtract and saturate in
  `pass_seq`, where the hold repair after global routing put four delay
  cells (runs/mended_rtl.rst). The sign-off command's timing of that base
  (`--only parasitics,slack,clocks,electrical` at d289fd1) reads func setup
  -3.861 ns at the slow corner (608 endpoints), shift setup -0.613 ns from
  `rst_n` into the synchronous resets of `bc_data`, hold -0.118 ns on
  `rg_data[14]` from a partition, port skew 0.504 ns, two clock pins at
  253 ps of slew and five SRAM address pins over their slew limit. These
  stand as the rows `sic_demod:slack`, `sic_demod:clocks` and
  `sic_demod:electrical` in signoff/pending. The top's ECO rounds start from
  there.
- The top's ECO chain (`make sic_demod-top-eco`, flow/sic_demod/eco_*.tcl
  and metal_patch.tcl) ran at 7cfead5 on the layout before the mend. Some of
  its rounds name cells and wires of that layout (the port clock's leaf
  buffers, the metal patch at one marker, the list of outputs in
  flow/sic_demod/budget_hold_pins.txt), so they do not apply to a new
  layout as they stand. Which rounds the new top needs is decided on its
  routed database; `make signoff` reaches that chain too and must not be
  used for a release before then.
- Release 1.0 is not made: no `make signoff` run has finished within a
  session (runs/release.rst).
- The top on the changed partition ends OPEN on its frozen item, a `tool:`
  row in signoff/pending; `cmp` of the two databases stands in. Last tried
  at 7cfead5.
- `make handoff` and `make check-own-faults` have not run on the mended
  RTL's layouts.
- The specification's clock-tree figures give the partition's insertion
  delay of `eco5`; the top's follow its new layout.
- The port-budget check judges the scan ports in `shift` only (below).

Own checks (`make signoff` runs them after the sign-off command; each has a
wrong input in tests/cases/ that it rejects, `make check-own-faults`, which
passed every case at f0f6907's files; the SRAM pins' check of `make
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
rows, d289fd1 for the top's mutants and 7cfead5 for the top before the
mend.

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
    make sic_demod-top-eco            # the top's ECO chain on its routed database, to variant teco7 (made for the layout at 7cfead5)
    make user_demod-weco              # the late change (weight) as an ECO on the closed partition
    make sic_demod-weco               # the top on the changed partition
    make signoff                      # the release run: every level to GDS, the sign-off command, own checks, handoff (about 7.5 h or more)
    make picture-routed               # runs/layout_top_routed.png and layout_partition_routed.png from the routed databases
    make handoff                      # hand-off views of both levels before and after the weight ECO, build/handoff (Integration notes)
    scripts/eco_trial.sh              # trial synthesis of the late change
    OMP_NUM_THREADS=1 python3 model/gen_cases.py   # regenerate tests/cases/
    signoff run signoff/sic_demod.toml --only lock,design,bench --out build/signoff/top
