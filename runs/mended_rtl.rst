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

The top's ECO chain on the third run (mclk to meco4)
----------------------------------------------------

The third run's base finished at 06:19 UTC (3 h 06 min at 8 threads); its
detailed router ended with 3 Metal2 shorts beside ``u_bank_w1_b0``, which
the first ECO round's router cleared. ``signoff run signoff/sic_demod.toml
--only parasitics,slack,clocks,electrical -D variant=base`` at 1f6ba9a's
files: func setup -2.645 ns at the slow corner (1,076 endpoints, worst
``u_pass_seq/sum_q[46]`` to ``bc_data[40]``; also ``u_fe_in/fill_row`` to
SRAM ``B_MEN`` -1.363 ns and ``u_fe_in/open_event`` to 635 ``u_rank``
registers, -0.959 ns), hold -0.064 ns (34 endpoints at the fast corner),
shift setup -0.723 ns (``rst_n`` into ``bc_data[46]``), port skew 1.066 ns
(``u_sym_merge/sym_ready[1]``), clock slew 258 ps, 4 SRAM pins over their
slew limit.

Then ``make sic_demod-top-eco`` (8 threads; the chain of 1f6ba9a for
``mclk`` to ``meco2``, 2b09bd1 for ``meco3`` and 7ea167e for ``meco4``),
each round timed by the sign-off
command's ``--only`` run on the round's database:

- ``mclk`` (flow/sic_demod/eco_clock.tcl): 5 sinks on 5 clock nets over
  0.2 ns of slew (``u_sym_merge/_849_/CLK`` 0.507 ns), 12 repeaters.
- ``meco1`` (06:35 to 07:06): 88 buffers beside weak drivers and 24
  drivers made stronger (``ECO_PATH_SLEW=0.6``), 35 functional loads taken
  off hold chains; the setup repair resized 112 cells (its own view from
  -1.721 to -0.001 ns); 73 hold buffers; 521 cells changed, 1,627 nets
  routed again, 0 router violations. Sign-off: setup -0.684 ns (21
  endpoints, all but three in the subtract and saturate), hold +0.058 ns,
  shift met, clock slew met, port skew 1.068 ns, 2 SRAM pins at 0.635 ns.
- ``meco2`` (07:07 to 07:21): flow/sic_demod/eco_port_clock.tcl found the
  leaves ``clkbuf_leaf_264`` to ``267_clk_regs`` and the source
  ``clknet_leaf_27_clk``, moved 17 registers and removed 47 of 66 delay
  cells in their data cones; 6 more slow-pin buffers, 32 cells resized, 15
  hold buffers; 117 cells changed, 274 nets. Sign-off: setup -0.160 ns (8
  endpoints, TNS -0.53 ns); clocks (port skew 0.320 ns) and electrical met.
- ``meco3`` (07:29 to 07:42), a round that only resizes for setup: 22
  cells resized, 20 changed, 33 nets. Sign-off: setup -0.046 ns (4
  endpoints), the repair's own figure.
- ``meco4`` (07:51 to 08:03), the slow-pin step with ``ECO_PATH_SPARE=1``
  and a round that only resizes: ``u_pass_seq/_7262_`` (sg13g2_o21ai_1,
  1.61 ns of slew at the buffer beside it) handed its other load to a new
  buffer; 4 cells changed, 8 nets.

``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical,antenna,routing,equiv,structure,crossings,placement,macros,grid,power,ir,corners,sdc,constrained,exceptions,size
-D variant=meco4 -j 8`` (08:03 to 08:08, the files of 7ea167e): 16 groups pass (antenna,
routing with 0 router violations, equiv, structure, crossings, placement,
macros, grid, power, IR 2.58 mV, corners, parasitics, sdc, constrained,
exceptions, size); clocks and electrical meet every item and fail only on
their pending rows, which were then removed; slack misses on one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C | -0.001254 ns, u_bank_w1_b1/u_sram_even/u_mem/A_DOUT[23] to u_bank_w1_b1/rd_even_q[23]$_DFFE_PN0P_/D; 1 of 15520 endpoints miss

That path is the SRAM's read: ``A_CLK`` at 5.89 ns, 6.93 ns of
clock-to-output, the register under its pin. It stood at -0.0013 ns from
``meco1`` on, and the setup repair's resizing left it. Setup slow / typ /
fast in ``func``: -0.001 / +1.771 / +2.497 ns; hold +0.171 / +0.133 /
+0.052 ns; ``shift`` setup +0.612 / +3.390 / +3.925 ns, hold +0.052 ns at
the fast corner. Mean clock arrival at the top's ``clk`` registers 4.94 ns
at the slow corner (4.58 to 5.78 ns over 6,735 sinks), 3.14 ns typical,
2.15 ns fast; ``reg_clk`` 1.04 ns slow. 49,953 placed cells, 6,829
registers. The DRC, LVS, gate simulation and record items were not run in
this session (the top's DRC item alone took about three hours before).

The partition's sign-off run was repeated at 2b09bd1's files
(``signoff run signoff/user_demod.toml --record -j 4``, 07:29 to 08:40),
since the top's ``levels`` item reads it and found it older than
``rtl/pass_seq.sv``: SIGNOFF PASS, 28 groups, on the same ``eco5``
layout; the figures it wrote to runs/signoff.csv equal those already
there.

``make check-four-state`` fails on the mended RTL: Icarus 13 stops on
``rtl/ctx.sv`` line 311 (``state <= write_direct ? IDLE : WAIT;``, "This
assignment requires an explicit cast"), which Verilator and slang accept.
The line came with the partition's mend (ee15c38); the same kind of line in
``regen`` got a cast in e1b4123. The netlist half of the check passes
(``FOURSTATE_SOURCE=netlist``: 403 ``clk`` and 170 ``reg_clk`` edges, 33
s). The cast is an RTL change of the signed-off partition, so it waits for
the partition's next layout.

Own checks on ``meco4`` with the partition ``eco5`` (``FLOW_VARIANT=meco4``,
CHECK_SET frozen, on the sign-off run above in build/signoff/sic_demod, at
7ea167e's files):

- ``make check-flat``: func slow FAIL (setup -0.001 ns, the same SRAM read
  endpoint; hold +0.177 ns); func fast, shift slow and shift fast PASS.
- ``make check-budgets``: FAIL in every mode and corner on the partitions'
  output hold budgets (func slow: ``u_demod0`` ``pw_user[3]`` -0.484 ns,
  ``u_demod1`` ``sym_user[4]`` -0.388 ns, ``u_demod2`` ``pw_user[4]``
  -0.376 ns, ``u_demod3`` ``pw_user[0]`` -0.293 ns; func fast also
  ``u_demod1`` input hold ``sym_ready`` -0.055 ns). The layout before the
  mend met them with its budget-hold round (flow/sic_demod/eco_budget_hold.tcl),
  whose list names that layout's pins; the new chain has no such round yet.
- ``make check-scan``: SCAN SHIFT PASS at both levels.
- ``make check-ir``: the partition PASS (VDD 8.95 mV of 24.0); the top
  FAIL, VSS 15.80 mV against 12.0 (worst at a filler at 4,312.3, 1,674.5
  um, by the north edge), VDD 5.06 mV; both levels together 14.01 and 19.34
  mV of 36.0.
- ``make check-outline``: FAIL, the mended partition's utilization at its
  floorplan is 55.02% against 54% within one point; the channels are 39.60
  to 40.08 um.
- ``scripts/antenna_strict.sh`` on ``meco2``'s GDS (07:24 to 08:06, one
  thread): FAIL, 130 markers, 82 over the ratio of 220, worst 542.5 (on
  Metal3 and Metal4). ``meco3`` and ``meco4`` changed 24 cells, so the
  markers stand for ``meco4`` too, unchecked. A first start on the base's
  GDS ran 42 minutes and could not write its report, since its output folder
  was given as a relative path and the deck writes beside the input GDS.

The top on the changed partition: ``make sic_demod-weco`` with
``TOP_FINAL=meco4`` wrote the weight views one corner a session and merged
the GDS; ``cmp`` of ``sic_demod/meco4/6_final.odb`` and
``sic_demod/weco/6_final.odb`` reads them equal, and ``signoff run
signoff/sic_demod_eco.toml --only frozen -D start=meco4`` (signoff 1.6d)
stopped as before with ``frozen.start is the final layout itself``, so the
``tool:`` row stays.

The top's rounds meco5 and meco6, and the sign-off of meco5
-----------------------------------------------------------

Four things stood open on ``meco4``: setup 0.0013 ns short on an SRAM read,
the own IR check's VSS drop, the port budgets' hold and the strict antenna
deck. Each was traced before the round:

- SRAM read: ``u_bank_w1_b1/u_sram_even`` clocks at 5.89 ns at the slow
  corner, and its read registers ``rd_even_q`` at 4.77 ns, on four leaves
  of the bank's clock gate; the path is the macro's 6.93 ns of
  clock-to-output straight into the register, with nothing to resize. All
  32 bits stood below 0.035 ns.
- IR: the worst VSS spot lay at the east end of the row piece between
  ``u_bank_w0_b1/u_sram_odd`` and ``u_bank_w1_b1/u_sram_even`` (rows from
  4,133.28 to 4,325.28 um), whose VSS rail at y 1,674.54 um has its last
  via stack at 4,257.28 um; the next strap falls into the SRAM grid's
  keep-out. Two sg13g2_buf_16 of the register clock tree,
  ``clkbuf_6_62__f_clk_regs`` and ``clkbuf_5_31_0_clk_regs``, sat at
  4,319.28 um, 62 um beyond that stack (the rail check of the IR script
  allows one strap pitch, 75.6 um, so it did not flag them).
- Port budgets: ``make budget-hold-list`` on ``meco4`` (scripts/check_budgets.tcl
  of 0e13a23) listed 117 pins under 0.05 ns of hold margin: 116 partition
  outputs (62 ``cfg_rdata``, 15 each of ``pw_power``, ``pw_user`` and
  ``sym_data``) and one input, ``u_demod1/sym_ready`` (0.036 ns slow,
  -0.055 ns fast), whose driver the port-clock step of ``meco2`` had
  clocked about 1.2 ns earlier. The generator rejected the input at first,
  since it took only outputs; it now takes inputs too.
- Strict antenna deck on ``meco4``'s GDS (09:01 to 09:51, one thread):
  130 markers, 82 over the ratio of 220, worst 542.5, the same as on
  ``meco2``. The markers lie on 28 gates: 5 top-level cells (``u_rep0``
  and ``u_rep1`` delay cells on ``part_rg_data`` and ``part_bc_data``, and a
  gate of ``u_bank_w0_b2``), and 18 gates inside blocks, four of them just
  inside the north edge of ``u_demod0`` and ``u_demod3`` (ratios 241 to
  545 on Metal3 and Metal4) and the others inside SRAMs ``u_bank_w0_b1``
  odd and ``u_bank_w0_b2`` even, about 50 um above their pins (ratios 201
  to 268).

``meco5`` (``make sic_demod-top-eco`` at cfc8eb5, 8 threads, 09:53 to
10:21) ran, ahead of ``meco4``'s steps and a round that only resizes:

- flow/sic_demod/eco_rail_ends.tcl moved three clock cells to within 30 um
  of their rails' last stack: the two buffers above (to 4,287.12 um) and
  ``delaybuf_0_reg_clk`` by the west core edge;
- flow/sic_demod/eco_capture_skew.tcl put one sg13g2_buf_2 on each of the
  eight leaves of the 32 ``rd_even_q`` registers (their outputs had 2.1 to
  5.2 ns of setup slack, their inputs 0.23 to 0.53 ns of hold slack); in a
  scratch session on ``meco4``'s extraction the worst of them went from
  -0.0013 to +0.11 ns;
- flow/sic_demod/eco_partition_diodes.tcl put 7 diodes at the 5 marked
  top-level cells;
- flow/sic_demod/eco_budget_hold.tcl placed the input's delay cell
  (sg13g2_dlygate4sd1_1 in front of ``u_demod1/sym_ready``, with a diode),
  and no output cell: the edit that added inputs to the step had lost its
  part for outputs, while its count still read 117. That was found on the
  budget check of ``meco5`` (below) and mended in 966771c, where
  ``ECO_BUDGET_OUTPUTS=0`` keeps ``meco5`` as it was built.

61 cells changed or added, 465 nets routed again, 0 router violations after
the antenna round (3 diodes). ``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=meco5 --out
build/signoff/sic_demod.meco5q -j 8``: slack, clocks and electrical met;
the only failure was the pending row ``sic_demod:slack``, with nothing left
under it, which was then removed.

``meco6`` (2a927d2, 10:22 to 10:50) gave the 3 input pins nearest each
marker inside a block a diode on the top's net (27 diodes,
``ECO_DIODE_BLOCK_PINS=3``). The full sign-off run started on it was
stopped after its electrical item failed: two SRAM inputs that got diodes,
``u_bank_w0_b1/u_sram_odd`` ``B_BIST_ADDR[6]`` at 0.683 ns and ``B_ADDR[2]``
at 0.677 ns of slew against 0.595 ns at the slow corner. The round had not
run the slow-pin drivers' step. The chain ends at ``meco5``.

Strict antenna deck after the rounds (scripts/antenna_strict.sh, one
thread each, beside the sign-off runs): on ``meco5``'s GDS, 84 markers, 74
over 220, worst 542.5 (10:57 to 11:53): the markers at top-level cells are
gone, those inside the blocks stand. On ``meco6``'s GDS, 28 markers, all
over 220, worst 258.6 (10:51 to 11:46): the gates inside the partitions
are cleared too, and three gates inside ``u_bank_w0_b1/u_sram_odd`` and
``u_bank_w0_b2/u_sram_even`` remain (ratios 220.6 to 258.6), whose pins
the three nearest were not.

Own checks on ``meco5`` with the partition ``eco5`` (``FLOW_VARIANT=meco5``,
CHECK_SET frozen, on the full sign-off run below in build/signoff/sic_demod,
at 51e90b1's files):

- ``make check-flat``: PASS in both modes at both corners.
- ``make check-budgets``: FAIL in every mode and corner on the partitions'
  output hold, as on ``meco4`` (func slow: ``u_demod0`` ``pw_user[3]``
  -0.485 ns, ``u_demod1`` ``sym_user[4]`` -0.382 ns, ``u_demod2``
  ``pw_user[4]`` -0.377 ns, ``u_demod3`` ``pw_user[0]`` -0.293 ns; func
  fast -0.202 ns at the same pin), since ``meco5`` placed no output cell;
  ``u_demod1`` input hold ``sym_ready`` now +0.064 ns at the fast corner.
- ``make check-ir``: PASS. The top VDD 5.06 mV, VSS 7.11 mV (from 15.80,
  worst now a filler at 4,279.7, 1,674.5 um), limit 12.0; both levels
  14.01 and 10.65 mV of 36.0; the partition VDD 8.95, VSS 3.54 mV of 24.0.
- ``make check-scan``: SCAN SHIFT PASS at both levels.
- ``make check-outline``: FAIL, the partition's 55.02% against 54% within
  one point, as before.

``make handoff HANDOFF_SESSIONS=2`` (966771c, about 8 minutes) wrote all
four sets, 50 files, from ``eco5``, ``weco``, ``meco5`` and the top on
``weco``, each SPEF the sign-off extraction of its database. The slow
models give ``clk`` of the partition 1.965 to 2.717 ns and of the top
1.519 to 5.184 ns, ``reg_clk`` of the top 0.680 to 0.748 ns; typical
1.055 to 3.367 ns and fast 0.740 to 2.365 ns at the top's ``clk``.

Full sign-off of ``meco5``: ``signoff run signoff/sic_demod.toml --record
-j 7`` at 51e90b1 (from 10:57) was killed by the kernel's out-of-memory
killer after 24 groups had passed, at its IR item; its process held 8.8 GB
beside the top on ``weco``'s run, two strict antenna decks, the ``meco7``
round and ``make handoff``. Its netlist and extractions had been written,
and the own checks and hand-off above read them. Started again at 48ccfbe
(``-j 6``, 11:57 to 12:32) on the same database:

.. code-block:: text

   SIGNOFF PASS sic_demod: 30 passed; not applicable: frozen, rebuilt, faults, record

Func setup at the slow / typical / fast corner +0.018 / +1.771 / +2.497 ns,
hold +0.190 / +0.149 / +0.053 ns; ``shift`` setup +0.612 ns slow, hold
+0.053 ns fast; port skew 0.321 ns, clock slew 132 ps; IR drop 1.744 mV
(0.145%); DRC 0 (the kit's main rules; black boxes: the partitions, passed
in their own runs, and the kit's SRAMs), router violations 0, LVS, gate
simulation 24 of 24, mutants 93.3% and 90.0%; 49,974 placed cells, 22,419
logic cells, 6,829 registers, 161.35 mW, 250,567 cells in all levels. Mean
``clk`` arrival at the top's registers 4.94 ns slow, 3.15 ns typical,
2.15 ns fast. runs/signoff.csv holds its figures.

The top on the changed partition: ``make sic_demod-weco`` copied
``meco5``'s database (``cmp`` equal) and merged the GDS with ``weco``'s.
``signoff run signoff/sic_demod_eco.toml --record -j 5`` at 51e90b1 (10:57
to 11:45) ended ``SIGNOFF FAIL sic_demod_eco: 29 passed; failed: levels;
open: frozen``. The frozen item stopped as before (the ``tool:`` row). The
levels item found the partition ECO's own record older than two files of
its patched RTL copy, ``build/eco/rtl/fe_in.sv`` and ``pass_seq.sv``: that
copy had been made again by ``make eco-rtl`` at 03:21 UTC, with the top's
mended files, after the partition ECO's run at 6c64755 (the partition's
files in it are unchanged). ``signoff run signoff/user_demod_eco.toml
--record -j 4`` was run again (11:51 to 13:24): SIGNOFF PASS, 29 groups,
with the figures of its run before. The top's second run (``-j 5``, 12:39
to 13:47) began while that run had emptied its folder, so its LVS item found
nothing that showed the partition's GDS clean and its levels item found no
run that had judged it; and the out-of-memory killer stopped its DRC item's
back deck (9.7 GB, beside the partition's extra decks and a strict antenna
deck): ``SIGNOFF FAIL sic_demod_eco: 27 passed; failed: drc, lvs, levels;
open: frozen``. The third run, alone on the machine (``-j 8``, 13:47 to 14:17,
at a1d26af's files):

.. code-block:: text

   SIGNOFF OPEN sic_demod_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

Its figures equal the closed top's (the same database, timed on the
changed partition's views): func setup +0.018 / +1.771 / +2.497 ns, hold
+0.190 / +0.149 / +0.053 ns, DRC 0, LVS, gate simulation 24 of 24,
mutants 93.3% and 95.0% on the patched RTL, 250,287 cells in all levels.

Trial round ``meco7`` on ``meco5``, outside the chain (``make
build/orfs/results/ihp-sg13g2/sic_demod/meco7/6_final.gds NUM_CORES=4`` at
966771c, 11:18 to 12:01): the budget step with its outputs' part mended
placed the 116 output cells (``u_demod1/sym_ready``'s was in place), the
diode step gave the 3 input pins of ``u_demod0`` to ``u_demod3`` nearest
each marker inside them a diode (``ECO_DIODE_BLOCK_INSTS=u_demod*``), then
``meco4``'s steps and a round that only resizes; 256 cells changed or
added, 440 nets routed again, 0 router violations. ``signoff run
signoff/sic_demod.toml --only parasitics,slack,clocks,electrical -D
variant=meco7 --out build/signoff/sic_demod.meco7q -j 4``: slack, clocks
and electrical met, setup +0.017 ns slow, hold +0.052 ns fast, shift setup
+0.612 ns, port skew 0.323 ns, clock slew 132 ps. ``make check-budgets
FLOW_VARIANT=meco7 FLAT_TOP_RUN=build/signoff/sic_demod.meco7q``: PASS in
both modes at both corners, worst +0.022 ns (``u_demod0/cfg_rdata[0]``
output hold, fast) and +0.053 ns slow. The strict antenna deck on its GDS
was stopped after 37 minutes, to spare memory for the sign-off runs beside
it; it has not run on ``meco7``. Built at 4 threads rather than the
chain's 8, ``meco7`` would come out differently when built again at 8.
``make check-own-faults`` (from 12:47, a1d26af's files) rejected every
wrong input, the budget list's among them after the generator's change.
