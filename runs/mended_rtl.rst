Relayout after the mended faults
================================

Seven faults of the RTL were mended at both levels (commits ee15c38 for the
partition and 875412f for the top, tests in 248e55d, 99d8553 and dae04d2):

#. a window dropped for ``CTRL.ENABLE`` = 0, a short window or a waiting
   window whose row reopened made the next window run in index order
   (``pass_seq`` counted every strobe into the reports' age);
#. a ``bist_start`` during passes left each partition inside the cut pass
   with ``pass_ready`` high, so it ignored every later ``pass_start``;
#. a burst of 22 or more strobes wrapped the 14-bit count of owed time
   steps in ``fe_in`` and stopped the time registers early;
#. a strobe while a complete window waited for its chip-0 state moved the
   single pending capture to the new row, and the waiting window never ran;
#. a core reset cleared ``rdata_q``, which the register side was about to
   take with an acknowledge from before the reset;
#. the held access of the register crossing loaded from the bus during a
   register-side reset, and the core then performed that access;
#. the flops that drive the SRAMs' pins were reset asynchronously, so a
   reset just before an edge could move a pin inside the macro's setup
   window and write a mixed address.

Each mend changes the netlist of its level, so both levels were laid out
again from the new RTL with the committed flow, as ``make signoff`` does it.

Tests
-----

Each fault has a scenario in the bench (or, for the SRAM pins, an
assertion in ``make check-rtl``) that fails on the RTL before the mend and
passes after it (doc/own_sims.rst). The failing lines on the old RTL:

.. code-block:: text

   delay_step   MISMATCH word tag 61 seq 6 at cycle 53110: got f506fa00, expected f8070003
   bist         MISMATCH word tag 39 seq 9 at cycle 82227: got 0404ff00, expected 00000000
   strobe_stop  MISMATCH word tag 31 seq 43: got fc000000, expected f4000000
   new_user     BENCH ERROR ... PASS_STATE 00000000 never reached window 0 pass 1
   core_reset   MISMATCH read 0000: got 00000000, expected 51c00001
   reg_reset    MISMATCH read 0003: got dead0004, expected 0a5a71dd
   rtl checks   ASSERTION sram pins: ...u_demod3.u_ctx...u_sram_pin_check changed between clk edges

On the mended RTL (HEAD dae04d2) the twelve bench runs pass in 27.9 s of
simulation (1,417,625 ``clk`` cycles, against 1,126,960 before the new
scenarios), ``make check-rtl`` passes with its three checks, and the weight
ECO's bench passes on the patched copy. The mutants item passed at both
levels at 99d8553 (partition 26 of 30 and 17 of 20, top 27 of 30 and 18 of
20); one survivor that the ports can show got a new window in
``backpressure``, the others are argued in doc/own_sims.rst.

Not tested: a waiting window dropped because its row reopens (the model
cannot express it), bursts longer than 24 strobes, the window after one
that waited, and a reset that falls inside a store burst.

Partition
---------

The partition was built by ``make release-partition NUM_CORES=8`` from
commit ee15c38 (the later commits change no partition input), from an empty
build folder, from 20:59 to 23:25 UTC with the helpers' simulations beside
it. The flow and its three ECO rounds ran as committed:

==========  ==================================================  ==================
Step        Figures                                             Before the mend
==========  ==================================================  ==================
base        global route: clk slack +0.026 ns (flow estimate);  682, 108, 193
            sign-off extraction: setup -1.00 ns at              cells in the
            ``u_ctx/clear_estimates[5]``, hold -0.04 ns         three rounds
eco3        668 cells changed or added, 1,808 nets routed
            again; setup +0.06 ns, hold +0.07 ns after it
eco4        88 cells, 199 nets
eco5        218 cells, 313 nets (reset tree sized up against
            constraints/user_demod.reset_budget.sdc)
==========  ==================================================  ==================

The base's worst path moved into ``ctx``, whose request and burst
registers now take the reset synchronously and so have the reset in their
data logic; the first round repaired it, as it did the old worst paths.
The slow views of ``eco5`` give the partition's ``clk`` pin an insertion
delay of 1.93 to 2.68 ns.

The weight ECO (``make release-weight``) stopped in its first run, in the
setup repair of the new logic:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_ctx/weight_scale_read_51/VSS of dont_touch net VSS
   Error: eco_weight.tcl, 224 ODB-0372

The script makes every start net dont_touch, the supplies included, and the
repair now removed three of the new buffers (the new partition's placement
gave a worse start, -2.21 ns against the tightened bound on the new paths),
which disconnects their supply pins too. flow/user_demod/eco_weight.tcl
leaves VDD and VSS free; the second run went through.

Sign-off of the partition: ``signoff run signoff/user_demod.toml --record
-j 4`` at 5659899 on ``eco5``, from 23:25 to 00:47 UTC beside the top's
flow and the weight ECO, gave SIGNOFF PASS with 28 groups:

==============================  ======================  ======================
Figure                          Before the mend         Mended RTL
                                (6b55fdb)
==============================  ======================  ======================
setup, func slow / typ / fast   +0.118 / +1.042 /       +0.036 / +0.954 /
                                +1.199 ns               +1.129 ns
hold, func slow / fast          +0.247 / +0.070 ns      +0.259 / +0.047 ns
setup, shift slow / fast        +3.042 / +3.461 ns      +2.924 / +3.390 ns
logic cells, placed cells       56,561, 72,893          57,037, 74,110
die                             2,079.6 x 1,043.28 um   2,079.6 x 1,050.84 um
DRC, LVS                        0, 10 of 10             0, 10 of 10
mutants, all and control        90.0%, 85.0%            86.7%, 85.0%
IR drop                         1.04 mV                 0.91 mV
==============================  ======================  ======================

The outline follows the synthesized area (flow/user_demod/outline.tcl), so
the partition is two rows taller, and the top takes the new abstract.

Top
---

The top's flow (``make sic_demod-final`` on the views and GDS of ``eco5``)
ran first on 875412f. Its tree step's repair met a path of 3 ns of logic
from the new 56-bit count of owed time steps in ``fe_in`` and strung
buffers on it, 232 ``rebuffer`` cells in the design against 35 after
placement. With placement estimates after the tree:

.. code-block:: text

   Startpoint: u_fe_in/owed_q[1]$_DFF_PN0_
   Endpoint: u_fe_in/owed_q[7]$_DFF_PN0_
   5.92 v u_fe_in/owed_q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   8.55 v u_fe_in/_3372_/Y (sg13g2_nand2_2)
   ...  58 rebuffer cells, buf_1 to buf_8, all within 50 um
   14.70 ^ u_fe_in/_3719_/Y (sg13g2_o21ai_1)
   -1.38   slack (VIOLATED)

Global routing's repair then stalled at -1.54 ns (StTNS -82.0) on
``u_fe_in/owed_q[7]``, with buffer removal off for the top (config.mk), so
the run was stopped there. The count's general 56-bit adder with a
five-way operand, its compare against 768 and the 56-bit OR that enables
the 72 time flops were the cause, not the tree or the floorplan.

``fe_in`` now keeps the count as whole windows and steps within one
(d289fd1): a 10-bit step count and a 53-bit window count with separate
increment and decrement, and two flops that hold "steps owed" and "windows
owed". A k-induction proof of the old and new module side by side showed
every output and register equal while fewer than 2^55 steps are owed, and
60 million cycles of random co-simulation found no difference. Synthesized
alone with the flow's ABC script, the levels into the count fell from 18 to
12 and the highest fanout of a count bit from 34 to 12. The bench, the RTL
checks and the top's mutants (28 of 30 and 18 of 20) pass on it.

The second run of the top's flow, on d289fd1, reached global routing with
setup at -0.476 ns before repair and -0.031 ns after it, on the scan
enables of the partitions, and no ``fe_in`` path among the worst.
The run then finished to GDS (23:56 to 02:02 UTC, beside the sign-off
runs). The flow's final report reads setup at -3.16 ns (TNS -38.25 ns, 64
endpoints) and 9 hold endpoints below 0, with 4 slew and 2 fanout misses.
The worst path is cycle 4 of the chip path in ``pass_seq``, from
``sum_q[46]`` through the subtract and saturate into ``bc_data[44]``,
which now also carries the region reset in its data logic. The hold repair
after global routing (``TOP_GRT_HOLD_MARGIN``, 0.25 ns) put four delay
cells on it (``hold13596``, ``hold11924``, ``hold12008``, ``hold12009``,
0.64 to 0.80 ns each), and the launch clock arrives through the gated
branch of ``pass_seq``:

.. code-block:: text

   Startpoint: u_pass_seq/sum_q[46]$_DFFE_PN0P_
   Endpoint: u_pass_seq/bc_data[44]$_SDFFE_PN0P_
    5.35 v u_pass_seq/sum_q[46]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    6.80 v u_pass_seq/hold11924/X (sg13g2_dlygate4sd3_1)
   11.14 v u_pass_seq/hold12009/X (sg13g2_dlygate4sd3_1)
   15.75 ^ u_pass_seq/bc_data[44]$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_2)
   -3.16   slack (VIOLATED)

This is the kind of miss that the top's ECO rounds met on the layout before
the mend (delay cells of the hold repair on setup-critical paths,
flow/sic_demod/eco_hold_split.tcl). The routed base is the start of the
top's ECO chain on the mended RTL; which of the chain's rounds it needs,
and in what form, is the next work. The sign-off extraction and timing of
this base were not finished when this record was written.

The sign-off command's timing of the base (``signoff run
signoff/sic_demod.toml --only parasitics,slack,clocks,electrical -D
variant=base`` at d289fd1, 02:03 to 02:07 UTC) failed slack, clocks and
electrical:

.. code-block:: text

   fail setup/func/slow_1p08V_125C | -3.8611 ns, u_pass_seq/sum_q[46]$_DFFE_PN0P_/Q to u_pass_seq/bc_data[44]$_SDFFE_PN0P_/D; 608 of 15520 endpoints miss, by 145.4 ns in all
   fail setup/shift/slow_1p08V_125C | -0.61257 ns, rst_n to u_pass_seq/bc_data[46]$_SDFFE_PP0P_/D; 19 of 15504 endpoints miss
   fail hold/func/fast_1p32V_m40C | -0.11824 ns, u_demod3/rg_data[14] to u_rep3/rg_data[14]$_DFF_PN0_/D; 10 of 15415 endpoints miss
   fail output_setup/func/slow_1p08V_125C | -0.029155 ns, u_fe_in/fill_data[25]$_SDFF_PN0_/Q to scan_out[3]
   fail port_skew/func/slow_1p08V_125C/clk | 0.50412 ns (at most 0.5), u_sym_merge/slot_full_q[3]$_DFFE_PN0P_/CLK
   fail slew/func/typ_1p20V_25C | 253.12 ps (at most 150), u_bank_w1_b2/read_hit_q$_DFF_PN0_/CLK; 2 of 6826 pins over
   fail slew/func/slow_1p08V_125C | 5 pins over; worst u_bank_w0_b1/u_sram_odd/u_mem/B_ADDR[0] 0.7545 ns (at most 0.5952)

Two of these are new with the mend. The synchronous resets of the flops at
the SRAM pins put ``rst_n`` into the data logic of ``bc_data``, and in
``shift``, where ``scan_mode`` bypasses the reset synchronizers, that path
is held to the 8.0 ns bound on the reset. The rest are of the kinds that
the top's ECO rounds answered before the mend (runs/top_signoff.rst).

Weight ECO: ``signoff run signoff/user_demod_eco.toml --record -j 3`` on
``weco`` (6c64755's files, 00:23 to 02:07 UTC) gave SIGNOFF PASS with 29
groups, frozen 6 of 6: func setup +0.035 / +0.954 / +1.129 ns (slow, typ,
fast), hold +0.259 / +0.048 ns, shift setup +2.925 / +3.390 ns, DRC 0, LVS
10 of 10, mutants 86.7% and 85.0%.

A window lost at the start of a waiting window
----------------------------------------------

A window that completed in the cycle in which the waiting window's passes
started was lost: the completion set ``due_q``, and the start, later in the
same always block of ``pass_seq``, cleared it. ``due_q`` is now cleared at
the start only when no window completes in that cycle (92828a1). The
bench's ``new_user`` run ends with ``completion_sweep``, which places a
window's completion from 3 cycles before to 3 after that start
(doc/own_sims.rst, 46a1120). ``signoff run signoff/sic_demod.toml --only
lock,design,bench -j 4`` on a copy of the tree with ``rtl/pass_seq.sv`` of
121d272 failed at offset 0 alone:

.. code-block:: text

   BENCH ERROR at 1130537.061 ns (cycle 133349): completion sweep offset 0: passes of B never started after A's, PASS_STATE 00010041

On 46a1120, ``signoff run signoff/sic_demod.toml --only
lock,design,bench,coverage,mutants -j 3`` passed all five groups: bench 16
of 16, lines 98.6% and branches 97.4%, mutants 93.3% and 90.0% (28 of 30
and 18 of 20; the survivors are 0, 23, 101 and 103, as at d289fd1), bench
time 24.1 s.

The top's flow, third run (92828a1)
-----------------------------------

``make sic_demod-final`` with the partition's ``eco5`` views and GDS, 8
threads, from 03:10 UTC. At global routing the setup repair took the worst
slack from -0.762 ns (``u_fe_in/windows_q[50]``) to -0.330 ns, and the
hold repair with ``TOP_GRT_HOLD_MARGIN`` (0.25 ns) then found 8,374
endpoints under its margin and inserted 1,453 delay cells in its first
pass; the stage ended at setup -1.46 ns (TNS -31.74 ns) and hold -0.03 ns
(5_1_grt.log, 42:38). The hold repair after global routing costs setup on
paths that share a net with a scan hop; this is the mechanism behind the
chip path's miss on both runs of the mended RTL.

Trial rounds on the base of d289fd1
-----------------------------------

While the third run routed, the rounds of the old chain were tried at 4
threads on a copy of the d289fd1 base (variant ``pbase``; the trials are
not part of the build). Each was timed by ``signoff run
signoff/sic_demod.toml --only parasitics,slack,clocks,electrical``.

- Clock repeaters (flow/sic_demod/eco_clock.tcl): 3 clock nets with sinks
  over their bound (``u_sym_merge/_850_/CLK`` 0.369 ns), 8 repeaters.
- Timing round of flow/common/eco.tcl with the hold-chain split, setup
  margin 0.1 ns and the reset budget: 35 functional loads taken off hold
  chains, 6 delay cells removed, 113 cells resized, 40 hold buffers; 247
  cells changed, 579 nets routed again. Sign-off: setup -2.339 ns (39
  endpoints), from ``u_pass_seq/sum_q[28]`` to ``bc_data[28]``; hold +0.035
  ns; clocks met (port skew and clock slew both); the shift setup miss on
  ``rst_n`` gone; 5 SRAM pins over their slew limit.
- A second round of the same kind with the old chain's SRAM pin drivers
  (buffer at the loads' centre) made it worse: setup -3.717 ns, and a new
  buffer's input at 2.91 ns of slew, since its weak driver
  (``u_bank_w0_b1/_499_``, sg13g2_o21ai_1) then drove the whole wire to it.

The path of the first round, read in its setup report:

.. code-block:: text

    5.18 ^ u_pass_seq/sum_q[28]$_DFFE_PN0P_/CLK      (gated branch of pass_seq)
    5.96 ^ u_pass_seq/sum_q[28]$_DFFE_PN0P_/Q        180 fF
   11.68 ^ u_pass_seq/_7149_/Y (sg13g2_o21ai_1)      93 fF, 1.41 ns slew
   12.85 v u_pass_seq/_7159_/Y (sg13g2_nand2_2)      125 fF, 0.89 ns slew
   14.78 v u_pass_seq/wire5681/X (sg13g2_buf_8)      last of 4 repeaters over 1.75 mm
   14.98 v u_pass_seq/bc_data[28]$_SDFFE_PN0P_/D
   -2.339   slack (VIOLATED)

The subtract and saturate stood beside ``sum_q`` (x about 3,350 um), and
the placer had put seven of the lane's ``bc_data`` registers at x about
1,600 um, beside the SRAMs at the west end of the row. ``bc_data`` drives
all twelve SRAMs of the row and the four repeaters; its own paths had 2.2
to 3.2 ns of slack. The rebuffering of the setup repair failed on both weak
drivers (RSZ-0075) and left them.

A third trial round moved such registers and the last gates of their lane
beside the logic that feeds them, removing the repeaters on the way (14
registers, 49 cells moved, 33 repeaters removed), and put a buffer beside
each weak driver of a slow input on a failing path. The repair's own view
went from -0.923 to -0.588 ns, but sign-off read setup -4.078 ns (1,926
endpoints), 52 pins over the slew limit (``u_pass_seq/_7191_/A2`` 6.66 ns)
and 602.74 ps of clock slew at the moved ``bc_data[26]``. Two causes: the
moved cells' nets kept the extraction that the round had read, so the
design repair saw their old short wires and left the new long ones
unbuffered; and each moved register stayed on its clock leaf 1.7 mm away.
Moving cells in a timing round of this kind needs their clock and their
nets' parasitics handled too, so that step was dropped. The buffer beside
a weak driver (``ECO_SLEW_BUFFER=2`` and ``ECO_PATH_SLEW`` in
flow/sic_demod/eco_macro_pin_drivers.tcl) stays in the chain; these
trials did not measure it alone.
