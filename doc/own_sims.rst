==================================
Testbench runs and own simulations
==================================

The self-checking testbench ``tb/sic_demod_tb.sv`` drives ``sic_demod`` from
the cases in ``tests/cases/``, which ``make cases`` writes with
``model/gen_cases.py`` from the channel generator and the reference model. Each
case holds a script of bench commands, the window files it fills and the
decoder words that the model expects, tag by tag and in order. The sign-off
command runs the twelve cases of ``design.json`` as its ``bench``,
``coverage`` and ``mutants`` items, and ``tb/sic_demod_port_checks.sv`` checks
the port protocols in every run. Our own simulations add what the sign-off
bench cannot do: assertions on signals inside the RTL, a scan shift through
every chain and a four-state check after reset. Each writes its work under
``build/sims/``, prints a one-line verdict and exits with a non-zero status
when it fails.


Testbench runs
==============

The windows column counts the full windows of each run.

====================  ==========================================================  =======
Run                   What it covers                                              Windows
====================  ==========================================================  =======
``workload``          96 users at the service rate over two full windows of       2
                      passes, the figures ``pass_cycles`` and ``window_cycles``
                      and the activity for power
``delay_step``        reference delay steps of +1, -1, +5 and -128 chips across   6
                      the window edge (DR-1), a tie in pilot power, and a short
                      window and a window complete while ``CTRL.ENABLE`` is 0,
                      each followed by a full window ranked from the last
                      window whose passes ran
``first_window``      the first window after enable and after BIST, with          2
                      erasures until a finger's first refresh (DR-2)
``backpressure``      ``dec_ready`` low for 300 to 600 cycles while symbols       2
                      flow (DR-3), then a window with ``dec_ready`` high in
                      about one cycle of 16
``core_reset``        ``rst_n`` alone in mid-pass and in mid-fill, with a word    2
                      and a register access in the first cycle after release
                      (DR-4), and reads and a write cut by a core reset at
                      every point of the handshake, at ``reg_clk`` 20 and 40 ns
``reg_reset``         ``reg_rst_n`` alone twice while passes run, with an         1
                      access in the first cycle after release, and a read cut
                      by ``reg_rst_n`` while the bus shows a write, at
                      ``reg_clk`` 21.4 ns
``regen_snapshot``    writes between a user's despread and its regeneration       2
                      pass (DR-5)
``disabled``          disabled users, channels and fingers, and the zero          2
                      regeneration of a partition without a user (DR-6)
``strobe_stop``       a strobe that stops pass 3 and the erasures owed after      6
                      it, ``OVERRUN`` after a lone word, ``SHORT``, four
                      stops around the start of pass 0, a stop in the
                      chips of a two-path user ahead of a three-path user,
                      and 24 strobes on consecutive cycles before a full
                      window
``bist``              BIST after traffic, then function from a loaded system      7
                      time, and BIST in pass 4 of two back-to-back windows,
                      then two windows from the reset system time
``register_hazards``  path and mask writes in a user's own pass, hardware         3
                      words and half writes
``new_user``          a user enabled over power-up content and one enabled        18
                      after a core reset, with the index-valid flag clear, a
                      strobe into the other row while a complete window
                      waits for its chip-0 state, and a window that completes
                      from 3 cycles before to 3 after the start of the passes
                      of a window waiting for its chip-0 state
====================  ==========================================================  =======

The scripts use these commands, besides register reads and writes:

=====================  ==========================================================
Command                Action
=====================  ==========================================================
``fill F R [N]``       sends window file ``F`` from a strobe, one word every ``R``
                       cycles, or only its first ``N`` words, which leaves the
                       window short
``fe_word``            one word without a strobe once the fill is over
``wait_pass W K``      polls ``PASS_STATE`` until pass ``K`` of window ``W`` has
                       started, then waits 400 cycles for its context load
``wait_idle W``        polls until the passes of window ``W`` have ended
``stop_expected W K``  the next strobe into the row stops window ``W`` in pass
                       ``K``, and the interrupted users' symbols are compared as
                       a prefix followed by erasures
``stop_quiet W K``     the same stop, where the model has checked that no user
                       from pass ``K`` on sends symbols, so every word is
                       compared as usual
``core_reset N``,      a reset of one domain for ``N`` cycles, with an access
``reg_reset N``        in the first cycle after release
``strobes N``          ``N`` one-word windows on consecutive cycles
``core_reset_read``    a read (or write, then read back) of ``A``, cut by
``A D M``,             ``rst_n`` held 3 to 22 cycles at 1 to 60 cycles after the
``core_reset_write``   request, at ``reg_clk`` 20 and 40 ns; each read must
``A D``                return ``D`` under mask ``M``
``reg_reset_bus``      a read of ID cut by ``reg_rst_n`` 20 to 79 ns after the
``A W D M``            request at ``reg_clk`` 21.4 ns while the bus shows a
                       write of ``W`` to ``A``; ``A`` must still read ``D``
``completion_sweep``   for each offset from ``F`` to ``L``, a core reset, nine
``A B F L``            one-word windows, window file ``A``, and window file ``B``
                       placed so that it completes at that offset from the start
                       of ``A``'s passes, then ends with a core reset (below)
=====================  ==========================================================

Completion at the start of a waiting window
-------------------------------------------

After nine one-word windows, window A completes long before the time
registers reach its chip-0 state, and its passes start in that cycle. The
first strobe at the pins in cycle ``s`` puts the start at ``s + 9 x 768 + 3``,
and a word at the pins completes its window one cycle after it is taken
(both measured once on the RTL, with a probe of ``start_window`` and
``complete_event`` in a copy of the bench). ``completion_sweep`` in
``new_user`` places the last word of window B so that B completes from 3
cycles before that start to 3 cycles after it, with local user 0 of every
partition enabled and ``CTRL.ENABLE`` set. At each offset the bench reads
``PASS_STATE`` until passes run. Before the start, B drops A: the first
passes must carry B's ``W`` (2), with no window counted. From the start
cycle on, they must carry A's ``W`` (1). A strobe into A's row then stops A
after pass 0, and B's passes must follow, with one window counted. Every
window whose passes run must send decoder words from all four partitions.
The model has no cycles to place B against A's start, so the bench checks
the sweep itself and counts its words by partition. The model takes the
command as the windows it opens and a core reset.

The first offset at which A runs is the start cycle, so a change of the
start's timing fails the check at offset -1 or 0 rather than letting the
sweep pass by the collision. With the bench's ``START_LATENCY`` set to 2 in a
copy, offset 0 failed (``passes of W 2, where A (W 1) had started``), and
with 4, offset -1 failed.

``signoff run signoff/sic_demod.toml --only lock,design,bench -j 4`` on a
copy of the tree with ``rtl/pass_seq.sv`` of 121d272, where the start of A's
passes cleared the due flag that B's completion set in the same cycle,
failed ``new_user`` at offset 0 alone:

.. code-block:: text

   BENCH ERROR at 1130537.061 ns (cycle 133349): completion sweep offset 0: passes of B never started after A's, PASS_STATE 00010041

On the RTL of a43f23a all twelve runs passed. ``new_user`` grew from 77,678
to 154,746 cycles, and ``rtl_simulation_s`` from 25.2 s to 26.5 s on a
machine shared with other work.

Bench time
----------

Every pass lasts about 1,800 cycles whether its user sends symbols or not,
and most cases enable only 4 to 12 users in each partition, so most of their
passes carried nothing to check. The cases now end a window once its last
user with symbols is done. The script waits for the first pass after which no
user has symbols (``wait_pass W K``), declares the stop (``stop_quiet W K``),
and the next strobe into the window's row stops the passes. The following
window is filled while the one before is despread, as in service, and the
last window of a run is ended by one or two one-word windows. The model refuses
such a stop if any user of pass ``K`` or later would send a symbol, and the
expected decoder words are the same as with full windows (only their sequence
numbers move past the one-word windows). The ``workload`` and ``disabled``
runs still run every pass, since the figures and the zero regeneration of
DR-6 need them. ``register_hazards`` also keeps its first two windows whole,
because its writes between windows 1 and 2 need a settled core.

The sign-off command measured the total simulation time of the twelve runs
(``rtl_simulation_s``) as follows, with
``signoff run signoff/sic_demod.toml --only bench -D variant=base -j 3`` on a
machine shared with other work, so the figure varies by a few seconds. The
last row comes from ``--only bench,coverage,mutants``.

===============================================  =======  ================
Commit                                           Seconds  Note
===============================================  =======  ================
c75fdc2, full windows                            43.6     ``bench_before``
aa6b263, windows stopped after the last user     32.6     ``bench_after1``
593197b, with the new stops of ``strobe_stop``   31.0     ``tbrun``
===============================================  =======  ================

``pass_cycles`` (1,808) and ``window_cycles`` (43,624) of the workload run are
the same before and after.


Assertions inside the RTL
=========================

The sign-off bench may not reach inside the design, so the assertions of
``tb/own/sic_demod_rtl_checks.sv`` run in our own build of the same bench.
``scripts/rtl_checks.py`` copies ``rtl/``, builds the bench with Verilator
together with the checks, which ``bind`` attaches to ``pass_seq``, and runs
the twelve runs of ``design.json`` three at a time. A run passes when its last
bench line is ``BENCH PASS``, no assertion fired and every check printed the
line that shows it acted.

====================  ===========================================================
Check                 Rule
====================  ===========================================================
residual select       At most one of the six ``u_bank_w*_b*.pass_select_q`` is
                      high in any cycle, and exactly one whenever ``valid2_q`` of
                      ``pass_seq`` loads a chip into the select register
                      ``chip_word_q`` (DR-11 of the design review)
region resets         Every bit of ``sic_demod.region_rst_n`` is released in the
                      same cycle, so at every clock edge all are high or all are
                      low (DR-12)
SRAM pins             No enable, address, data or mask pin of the 16 SRAMs
                      changes outside the time step of a ``clk`` edge, so an
                      asynchronous reset never moves them inside a macro's setup
                      window; it also counts the core resets that fall in an access
====================  ===========================================================

All three checks are on by default. ``RTL_CHECKS_REGION_RESETS=0`` in the
environment leaves out the region resets' check, which is compiled under the
define ``SIC_DEMOD_REGION_RESETS``. Every run resets the core at its start,
and ``core_reset`` and ``new_user`` reset it again in mid-traffic. At commit
248e55d, with the SRAM pins' check added, ``scripts/rtl_checks.py`` passed
all twelve runs with the three checks in 32 s.

.. code-block:: sh

   make check-rtl                                # scripts/rtl_checks.py
   scripts/rtl_checks.py --runs reg_reset --faults tests/cases/rtl_checks_fault/two_banks.edits

``--faults`` applies a file of edits to the copy of ``rtl/`` before the build.
``tests/cases/rtl_checks_fault/two_banks.edits`` lets a bank's read hit ignore
the window row, so the bank of the same number in the other row is selected
too, and the first pass fails with ``banks 001001 selected together``.
``late_region.edits`` releases region 3 a cycle after the others through an
extra flop, and the first release fails with ``some regions released and some
not``. ``async_context.edits`` gives the context SRAM's sequence state its
asynchronous reset back, and ``core_reset`` fails with ``sram pins ...
u_ctx ... changed between clk edges`` when a reset cuts a context read. ``make
check-own-faults`` runs all three.
A bank that is never selected (a hand edit of ``rb_bank.sv``) also failed, with
``chip loaded with banks 000000 selected``.

All twelve runs passed with the select check on this RTL (51 s), and with both
checks on a copy of the RTL with the per-region reset at a14fef8 (53 s),
where ``core_reset`` showed three releases and ``new_user`` two.


Mutant survivors
================

The sign-off command draws the mutants of each level from its own RTL and
runs the twelve runs of the top's bench against each. A survivor gets a
stronger run, or we show below why no port can tell it from the design. The
runs of this section were made with these commands:

.. code-block:: sh

   signoff run signoff/user_demod.toml --only bench,coverage,mutants --out build/signoff/ud_mut -j 3
   signoff run signoff/sic_demod.toml --only bench,coverage,mutants --out build/signoff/sd_mut -j 2
   signoff run signoff/user_demod.toml --only lock,design,bench,coverage,mutants --out build/check/user_demod -j 3
   signoff run signoff/sic_demod.toml --only lock,design,bench,coverage,mutants --out build/check/sic_demod -j 3

=========  =======  ==========  ==========  =========  ===============  =======
Level      Commit   All         Control     Survivors  Lines, branches  Bench
                    caught      caught                                  seconds
=========  =======  ==========  ==========  =========  ===============  =======
partition  75f7478  26 of 30    16 of 20    8          98.6%, 98.0%     15.2
top        75f7478  28 of 30    18 of 20    4          98.5%, 97.2%     11.8
partition  99d8553  26 of 30    17 of 20    7          98.4%, 98.0%     22.4
top        99d8553  27 of 30    18 of 20    5          98.4%, 97.2%     24.2
top        d289fd1  28 of 30    18 of 20    4          98.6%, 97.4%     24.6
=========  =======  ==========  ==========  =========  ===============  =======

The bench seconds are the command's ``rtl_simulation_s``, the simulation
time of all twelve runs, against the 40 s that the limits allow.

Partition
---------

One partition survivor was testable. ``delay_step`` now also steps user 76
from a delay of 320 to 192 chips with the second step. We did not rerun the
whole mutants item after this change for lack of time. Instead we repeated
the mutant's own run (``mutants/runs/1.log.cmd`` of the run above) on the new
case (commit 4cb576d). With the mutant, ``delay_step`` fails on the user's leading erasures
(``MISMATCH word tag 99 seq 2 at cycle 40730: got fefa05fa, expected
00000000``), and with no mutant (number 150) it passes with all 8,356 words
compared.

=============================================  ==============================================
Survivor                                       Answer
=============================================  ==============================================
1: ``ctx.sv:241``, bit 7 of                    caught by the -128 step of ``delay_step``
``delay_old - delay_new`` stuck at 0
12: ``user_demod.sv:82``, ``bist_start_q``     equivalent at the top's ports, see below
never reset
18: ``ctx.sv:328``, the ``ISSUE`` branch       equivalent at the top's ports, see below
match stuck at 0 in the logic of
``cfg_rdata``
25: ``finger.sv:93``, ``start`` inverted for   equivalent, see below
``fund_tap_q`` (``g_finger[5]``)
97: ``finger.sv:93``, ``start`` stuck at 1     equivalent, see below
for ``fund_tap_q`` (``g_finger[1]``)
96: ``regen.sv:52``, ``clear`` stuck at 1 in   equivalent, see below
the clock gate's enable
109: ``finger.sv:199``, ``chip_enable_q``      equivalent, see below
stuck at 1 for ``supp_q`` (``g_finger[4]``)
100: ``finger.sv:229``, ``start`` stuck at 0   caught by the last stop of ``strobe_stop``,
for ``supp_step`` (``g_finger[4]``)            see below
=============================================  ==============================================

``bist_start_q`` samples the pin at every edge, and its only load, the
``bist_start`` term of ``ctx``, is reset by the same ``core_rst_n``. The two
can only differ if ``bist_start`` is high at the edge that releases
``core_rst_n``. Counting the edges after ``rst_n`` rises at the top, the
region resets are released at edge 4 (``reset_sync`` two, root and region
``reset_retime`` one each) and the partition's ``core_rst_n`` at edge 6.
``bist_ctrl.start_q`` loads first at edge 5, ``part_start`` at edge 6 and
``cfg_stage.bist_start_out``, which drives the pin, at edge 7. The pin is
therefore low at edge 6 in every case, and a reset in mid-test clears the
whole path at once. A partition driven from its own pins would show the
difference, but the top never drives it that way.

In the mutant ``cfg_rdata`` also loads the old read register half in the
``ISSUE`` cycle of a read. ``MODIFY`` overwrites it two cycles later with the
new data, in the same edge that raises ``cfg_ack``. Writes hold
``cfg_rdata`` in both versions. ``cfg_stage`` takes ``cfg_rdata`` only under
``cfg_ack`` (``rdata_out <= cfg_ack ? cfg_rdata : rdata_in``), so the two
stale cycles never reach ``reg_rdata``.

``fund_tap_q`` is read only in the ``read_fund`` branch of ``tap_value``.
``read_fund`` is ``fund_live[10]`` of the combiner, which ``start`` clears
and which fills only from chips, so it stays low for at least ten cycles
after ``start`` and from the end of each pass until the next ``start``.
``spread_in`` is formed from ``offsets``, which load at step 2 of the
context load, and ``lag_max``, which loads in ``SETUP`` one edge before
``start``. It is therefore constant from the ``start`` edge until the next
pass's load. Mutant 97 loads ``fund_tap_q`` at every gated edge, so it holds
that same value whenever ``read_fund`` is high. Mutant 25 skips the load at
``start`` and loads at every other gated edge. An enabled finger is clocked
again in the next cycle (``active & enable_q``), long before ``read_fund``
rises. A disabled finger gets no further edge until the next load, and its
``tap_value`` stays at the 0 that ``start`` wrote.

With ``clear`` stuck at 1, the gated flops of ``regen`` are clocked in every
cycle. While the real enable is low, ``running`` is low, so ``chip_step`` is
only ``prime``, the snapshot registers hold (they change only under
``clear``, ``capture`` and ``capture_step``), and the lead holds in ``IDLE``
or ``READY``. The one difference is a lead cut by a stop. ``clear`` drops
``running`` in ``LEAD``, ``PRIME`` or ``SETTLE``, the design freezes the lead
there and the mutant finishes it, which moves the decision windows, the chip
counters, the decision read pointers and the stage 2 to 4 registers. None of
this reaches ``rg_data``, because an answer needs ``live_5 = live_4 &
running`` and ``clear`` has also cleared ``snapshot_on``. The next pass is
pass 0 of a new window, which never sets ``running``. Before the next
regenerating pass, ``lead_start_q`` reloads the lead state, the fill counts,
the chip counters and the code copy, the fill rewrites all twelve window
entries, ``start`` reloads the read pointers of ``decision_buf``, and the
priming chip rewrites ``current`` and ``previous``.

``supp_q`` in mutant 109 also adds the samples of clock edges without a
chip. ``bc_in`` zeroes ``chip_data`` outside chips and headers, and a zero
sample adds ``(0 ^ n) + n = 0`` for either sign, so the sum is unchanged.
The headers come before ``start`` (``SETUP`` waits for ``header_seen``),
and ``start`` clears ``supp_q``. Chips arrive only while ``running`` is high,
except for those in flight when a stop drops it. After a stop the combiner
goes to its pad phase without a drain, so no later ``supp_end`` reads
``supp_q`` before the next ``start`` clears it.

Mutant 100 changes what the ports see, and the last stop of ``strobe_stop``
now catches it. The finger's clock runs only while the pass is active, so a
stop that ends the pass a few cycles after a supplemental symbol end of finger
4 leaves that end in ``supp_step``. After the stop of a user without symbols
the pad phase is empty, and the clock stops three cycles after the last chip.
The next context load clocks the finger once more (``estimate_load``). The
design then clears the bit at ``start``, while the mutant shifts it on. A bit
that reaches ``supp_step[6]`` after the ``start`` edge writes the stopped
user's last supplemental product into ``supp_history`` and counts it in
``supp_count``. This happens for a symbol end in the last three chips before
the stop. The combiner reads entry ``spread / 4`` of each finger's history,
and the design returns zero while fewer symbols than that have been written.
With the extra entry the mutant returns the stale product once, at the first
symbol for which the count equals the tap, so one supplemental symbol of the
next user changes. Finger 4 must therefore be enabled and valid in the stopped
pass and in the next, and lag the latest finger by four chips or more in the
next.

The end of ``strobe_stop`` sets this up in every partition, from a loaded
system time. Local user 0 has three paths at offsets 0, 6 and 30 half chips,
so its finger 4 lags by 12 chips and reads entry 3. Local user 1 has two paths
with 70% of its power on the second, and both of its channels are off, so it
sends no symbols. The quiet stop of that window cuts its pass late in the chip
stream, long after finger 4's first refresh, and the next window then opens
with user 0. User 1 has a delay of 40 chips plus the partition number, which
gives finger 4 a different symbol phase in each partition, so three of the
four partitions leave a bit that the mutant carries on. The addition costs
10,642 cycles, and ``strobe_stop`` now runs 82,458. ``model/gen_cases.py
--weight`` writes the same addition into the ECO copy of the case, which gives
the same decoder words.

We applied the mutant by hand to a copy of ``rtl/`` outside the repository.
There ``finger`` gets two parameters, its index and a switch that ``user_demod``
sets, and its ``start`` branch loads ``supp_step`` with the shifted value
instead of zero in finger 4 alone, in all four partitions as in the sign-off
command's mutant run. We built the bench on both copies with Verilator as
``scripts/rtl_checks.py`` does, without the checks, and ran all twelve runs
with ``+verilator+seed+1``. On the design all twelve pass. On the mutant
``strobe_stop`` fails in the first supplemental words of the next window in
partitions 0, 1 and 3, and the other eleven pass.

.. code-block:: text

   MISMATCH word tag 01 seq 16 at cycle 76337: got fbfcf3f5, expected fbfef3f5
   MISMATCH word tag 31 seq 16 at cycle 76339: got 08f804fa, expected 08fc04fa
   MISMATCH word tag 91 seq 16 at cycle 76341: got 0b02fff3, expected 0b04fff3
   BENCH FAIL

The sign-off command's own mutant run agrees. ``signoff run
signoff/user_demod.toml --only mutants -j 3`` on the RTL of 75f7478 with the
new case drew the same mutants, and mutant 100 failed in ``strobe_stop`` with
the same three words. The run caught 27 of 30 and 17 of 20, and its six
survivors (12, 18, 25, 96, 97 and 109) are the ones argued above. Coverage was
not run again. With the addition, ``--only lock,design,bench -j 4`` gave an
``rtl_simulation_s`` of 13.2 s for the partition and 14.4 s for the top, on a
machine shared with other work, and ``strobe_stop`` takes about 1 s of it.

Top
---

The top's full sign-off run listed six survivors. Two were caught by stronger
runs, and four change nothing that the ports can show. The run at 75f7478
in the table above left the same four (``rb_bank.sv`` now at line 135), and
the arguments below still hold for the RTL as it stands.

=============================================  ==============================================
Survivor                                       Answer
=============================================  ==============================================
``fe_in.sv:139`` ``!bist_busy_q`` stuck at 0   ``strobe_stop`` sends a lone word after a
in the logic of ``overrun``                    complete window and reads ``STATUS.OVERRUN``.
                                               The mutant reads 0 where 1 is expected.
``pass_ctrl.sv:306`` ``stopped`` stuck at 0    ``strobe_stop`` stops four windows around the
in ``pass_stop | stopped`` (``u_demod2``)      start of pass 0 and then reads ``PASS_STATE``.
                                               A stop in the setup or the first lead cycle
                                               reaches the combiner only for the one cycle of
                                               ``pass_stop``, while the combiner takes
                                               ``start`` first. It then waits for chips that
                                               never come, the top waits in its stop, and the
                                               next strobe ends the window and drops the
                                               window after it, so the count reads 7
                                               against 8.
``regen.sv:410`` ``previous_i`` never reset    equivalent, see below
``sym_fifo.sv:42`` ``shown_q`` never reset     equivalent, see below
``rb_bank.sv:135`` ``read_select`` stuck at 1  equivalent, see below
in the logic of ``load_q``
``combiner.sv:429`` ``load_live[1]`` stuck at  equivalent, see below
0 in the logic of ``partial_written``
=============================================  ==============================================

Each mutation was applied by hand to a copy of ``rtl/`` outside the
repository. With the first two, ``strobe_stop`` failed (``MISMATCH read 0002
... got 00000000, mask 00000002, expected 00000002`` and ``MISMATCH read 0007
... got 00070100, mask ffff0020, expected 00080000``). Unmutated, all twelve
runs pass. The other four, applied to every instance, left all twelve runs
passing, as the arguments below predict.

``previous_i`` of ``regen`` holds the previous chip's term for fingers at an
odd offset. It is only read in stage 3 of a chip, and stage 2 of that chip
has loaded it from ``current_i``, which is reset. Every pass starts with a
priming chip (``PRIME``) before ``pass_ready`` lets requests in, so the
priming chip's stage 2 overwrites ``previous_i`` with the reset or earlier
``current_i`` before any read. The priming chip's own sum never reaches the
answer, because ``stage_5`` follows requests only, and while ``running`` is
low every answer is zero.

``shown_q`` of ``sym_fifo`` only acts through ``accepted = ready_q &
shown_q``. ``ready_q`` is reset, and both registers take a new value at the
first edge after release, so a stale ``shown_q`` meets ``ready_q`` = 0 and
is replaced by ``sym_valid`` = 0 before it can count.

``load_q`` of ``rb_bank`` enables the read registers. The SRAM model and the
macro hold ``A_DOUT`` until the next read, and every read is followed by a
load, so loading in every cycle gives the same register contents, except that
after a reset the registers hold the old data instead of 0 until the next
read. They are seen only through ``pass_select_q``, which rises two cycles
after a read and so after its load, and through ``bist_error``, which
``bist_ctrl`` samples only four cycles after a BIST read.

``load_valid`` of ``ctx`` is high only during the context load of a pass, in
the partition's ``LOAD`` state before ``start``. The combiner then has no chip
in its pipelines, since the previous pass ended with its flush and final
phases and ``chip_enable`` needs ``RUN`` or the drain, so ``sum_live`` is 0
and the mutated branch writes nothing to ``partial_written``. A scratch probe
that bound to ``combiner`` saw ``load_valid`` and ``sum_live`` together in
none of the twelve runs.

In that run (``signoff run signoff/sic_demod.toml --only
bench,coverage,mutants -D variant=base -j 3`` at 593197b) the mutants check
caught 28 of 30 and 18 of 20, with these four as the only survivors, and
coverage reached 98.4% of lines and 97.2% of branches.

Draw at 99d8553
---------------

After the changes for the BIST start during passes, the register crossing and
the system time, the sign-off command drew the mutants again from the RTL of
99d8553 (the table of runs above). One of the twelve survivors, top 8, shows
at the ports and is now caught by ``backpressure``. The other eleven change
nothing that the top's ports can show, as argued below, and remain. Several
are the mutants of the earlier draw under new numbers or lines. The top's
run at d289fd1, with the new ``fe_in`` count and the second
``backpressure`` window, caught mutant 8 and drew the same four other
survivors (0, 23, 101 and 103).

The arguments take in the new synchronous clear of the partition: the
registered ``bist_start_q`` of ``user_demod`` is now the ``clear`` of
``pass_ctrl``, of the combiner and, with ``pass_stop_q``, of ``regen``, and
together with a busy pass sequence it drops the words of ``sym_fifo``.
``finger.sv`` and ``regen.sv`` have not changed since the earlier draw.

=============================================  ==============================================
Partition survivor                             Answer
=============================================  ==============================================
6: ``pass_ctrl.sv:253``, the ``LOAD`` case     equivalent, as 5 of the late change, see below
match stuck at 1 in the logic of
``supp_index_valid``
12: ``user_demod.sv:85``, ``bist_start_q``     equivalent at the top's ports, as 12 above,
never reset                                    see below
24: ``finger.sv:93``, ``start`` inverted for   equivalent, as 25 above
``fund_tap_q`` (``g_finger[5]``)
30: ``finger.sv:328``, ``pair_sum`` never      equivalent, see below
reset (``g_finger[2]``)
97: ``regen.sv:52``, ``clear`` stuck at 1 in   equivalent, as 96 above, see below
the clock gate's enable
98: ``finger.sv:93``, ``start`` stuck at 1     equivalent, as 97 above
for ``fund_tap_q`` (``g_finger[1]``)
108: ``finger.sv:199``, ``chip_enable_q``      equivalent, as 109 above, see below
stuck at 1 for ``supp_q`` (``g_finger[4]``)
=============================================  ==============================================

=============================================  ==============================================
Top survivor                                   Answer
=============================================  ==============================================
0: ``regen.sv:410``, ``previous_i`` never      equivalent, as above
reset (``u_demod2``)
8: ``chan_est.sv:43``, the term                caught by the second window of
``chip_enable & !drain & segment_current``     ``backpressure``, see below
stuck at 1 in the logic of ``pilot_chip``
(``u_demod1``, ``g_finger[0]``)
23: ``sym_fifo.sv:43``, ``shown_q`` never      equivalent, as ``sym_fifo.sv:42`` above, see
reset (``u_demod0``)                           below
101: ``rb_bank.sv:143``, ``read_select``       equivalent, as ``rb_bank.sv:135`` above
stuck at 1 in the logic of ``load_q``
(``u_bank_w1_b0``)
103: ``combiner.sv:522``, ``!clear`` stuck at  equivalent, see below
1 in ``!clear & !start``, the logic of
``pass_update`` (``u_demod1``)
=============================================  ==============================================

In mutant 8, ``pilot_chip`` is ``!pc_quarter`` alone, so ``refresh_pending``
rises at every clocked edge of the finger whose ``chip_index`` is a refresh
chip of the pilot (255, 511, 767, 1023 or 1151), whether a chip comes or not.
``chip_index`` moves only with a chip, so the two differ when the chip stream
stands still while the finger's next chip is such a refresh chip. The mutant
then takes the estimate without that chip and clears the sum, and if the
stream stands longer it takes an estimate of zero. When the chip comes it
takes one more estimate from that single chip, so the finger weights the
symbols of the next 256 chips with almost nothing. The other two terms make
no difference. In the previous segment a finger counts from 1,536 minus its
lag of at most 382 chips, and the drain runs at most 46 chips past the
window from the same index, so the only refresh chips that either reaches,
1,279 and 1,535, lie in the power-control quarter. The stream stands only
under ``sym_hold``. The spells of ``dec_ready`` in the first window of
``backpressure`` raise the sequencer's hold 24 times in the run, pass starts
included, and the mutant survived them.

The second window of ``backpressure`` runs with ``dec_ready`` high in one
cycle of 16 (bench command ``dec_ready sparse``), so the fifos stay near the
high-water mark and the chips stop and start again many times. A probe
bound to ``pass_seq`` in a build outside the repository counted 333 rises of
the hold over the new run, against 24 before. The window adds 6,912 decoder
words and 113,824 cycles, and the run now takes 159,292. The earlier words
of the case are unchanged, the ECO copy of the case changed in the same way,
and ``make cases`` left every other case byte for byte as it was. We rebuilt
the command's mutant bench of the top
(``mutants/bench0/build.log.cmd``, with ``rtl/`` and the mutated netlist
copied outside the repository) with the new bench and repeated the mutant's
run on ``backpressure``. With mutant 8 it fails in partition 1's user 30
(173 of 8,972 words wrong), and with no mutant (number 150) it passes with
all 8,972 words compared.

.. code-block:: text

   MISMATCH word tag 3c seq 3 at cycle 136028: got 0000ff00, expected 000000ff
   MISMATCH word tag 3c seq 3 at cycle 136157: got ff0000ff, expected ff00ffff
   BENCH FAIL

With the new window, ``signoff run signoff/sic_demod.toml --only
lock,design,bench -j 3`` passed all twelve runs with an ``rtl_simulation_s``
of 27.9 s over 1,417,625 clk cycles, on a machine shared with other work.
The mutants item was not run again.

In mutant 6, a ``bist_start`` in ``LOAD`` now sends ``pass_ctrl`` to
``IDLE`` while a load burst that ``ctx`` has begun runs on, so the W0 beat
can come outside ``LOAD``. The mutant then loads ``supp_index_valid`` with
the flag of the cut user, and the design keeps its old value. The flag is
read only by the combiner at ``start``, which follows ``SETUP``, which
follows ``LOAD`` only once ``load_seen`` has shown a W9 beat after the next
``pass_start``. The burst of that pass reads W0 in ``LOAD`` first, and both
versions load the flag again. The top sends no ``pass_start`` while the test
runs, which lasts far longer than the ten beats of the cut burst. Outside a
BIST start, the argument of 5 of the late change holds.

Mutant 12 of this draw is 12 of the earlier one. ``bist_start_q`` now also
drives the clears of ``pass_ctrl``, the combiner, ``regen`` and
``sym_fifo``. All of them take the same ``core_rst_n`` as the test request of
``ctx``. The mutant still differs only when the pin is high at the edge that
releases ``core_rst_n``, and the reset and test start paths of the top are
as counted above, so the pin is low at that edge.

``pair_sum`` of mutant 30 is clocked by the finger's gated clock and loads
``first_q`` plus ``product_q`` at each of its edges. Both are reset, so at the
first gated edge during or after a reset the mutant loads 0, as the design
holds, and from then on the two are equal. Before that edge ``pair_sum`` has
no reader: ``supp_history`` and ``final_value`` load only at gated edges, and
``regen`` takes ``gain_pair`` only in the three cycles after a capture, late
in a pass that begins with a ``start`` edge.

Mutant 97 also meets the ``clear`` of a BIST start, in any state of the pass.
It acts as a stop's clear does: ``running`` falls, ``snapshot_on`` is
cleared, and ``running`` rises again only at a ``lead_start`` after a
capture, and the ``lead_start_q`` of that pass reloads the lead. Mutant
108: after a BIST start the pass is idle and ``chip_enable`` stays low until
the next ``start``, which clears ``supp_q``. The chip flag left in
``chip_enable_q`` can give one more symbol end at the finger's next edge, in
the next context load, where the flag is 1 in both versions and they do the
same. The further edges of the load change only ``supp_q``.

``shown_q`` of mutant 23 is now also cleared with the buffered words. The
partition clock runs through a reset, and ``core_rst_n`` stays low for at
least two of its edges, at which the mutant loads the ``sym_valid`` that the
reset holds at 0. The argument above holds besides.

Mutant 103 lets ``pass_update`` act in the cycle of a BIST start. Only
``fund_next``, ``supp_next``, ``partial_written``, ``partial_new`` and
``pilot_power`` can then differ. They are read by the context store of the
same pass, by its power report, and by the combiner's own erasure, send and
partial steps, which need the ``ERASE`` phase or a live symbol. The clear
ends both and sends ``pass_ctrl`` to ``IDLE``, with no store and no report.
A store burst already running was begun in ``STORE``, after the combiner was
done, and the combiner then sits in ``FINISHED``, where neither an erasure
nor a symbol nor the pilot power step can act. The next ``start`` loads the
other four, and ``partial_new`` counts only where ``partial_written`` is
set. A pass stopped before its ``start`` stores the loaded indices, zero
partials and zero power, and reports zero power. No port sees the extra
update.


Late change
-----------

The late change (``eco/supp_weight.patch``, which ``make eco-rtl`` applies to a
copy of ``rtl/`` in ``build/eco/rtl``) has its own bench lists in
``designs/user_demod_eco.json`` and ``designs/sic_demod_eco.json``. They run
the cases of ``tests/cases/eco``, which ``model/gen_cases.py --weight`` writes
with the weight field set. The bench takes twelve runs at most, so two runs
each hold the steps and checks of two cases. The other ten runs are the
frozen cases of the same names with ``w`` = 8 for every user.

=====================  ==========================================================
Run                    What it holds
=====================  ==========================================================
``weights``            weights 0, 3, 5, 8, 12 and 15, and weight writes before a
                       user's load, in its own pass and in its regeneration pass
``first_window_bist``  the steps of ``first_window``, then those of ``bist`` on
                       the same core without a reset, with their own users and
                       system time
=====================  ==========================================================

``first_window`` comes first, because its first window needs the context SRAM
as it powered up. The merged run compares 10,392 decoder words and 6 reads,
where the two cases alone compare 3,532 and 6,001 words and 2 and 4 reads.
It runs 100,363 cycles, against 45,296 and 58,105 for the two alone.

The runs below were made at ac05235 after ``make eco-rtl``, each on its own
but on a machine shared with other work:

.. code-block:: sh

   signoff run signoff/user_demod_eco.toml --only lock,design,bench --out build/signoff/eco_bench_p -j 2
   signoff run signoff/sic_demod_eco.toml --only lock,design,bench --out build/signoff/eco_bench_t -j 2
   signoff run signoff/user_demod_eco.toml --only mutants --out build/signoff/eco_mutants -j 4
   signoff run signoff/sic_demod_eco.toml --only mutants --out build/signoff/eco_mutants_top -j 4

=========  =======  ==========  ==========  =========  =======
Level      Commit   All         Control     Survivors  Bench
                    caught      caught                 seconds
=========  =======  ==========  ==========  =========  =======
partition  ac05235  26 of 30    17 of 20    7          19.4
top        ac05235  28 of 30    18 of 20    4          17.6
=========  =======  ==========  ==========  =========  =======

Both levels pass the bars (85% of all and 70% of control at the partition, the
same at the top). The bench seconds are ``rtl_simulation_s``. Coverage was not
run for the late change. The command replaced one partition mutant that only
a clock gate's test pin shows. At the top it replaced two that it proved
equivalent (``bc_in.sv:23`` and ``pass_ctrl.sv:214``) and one set aside.

The partition survivors are those of the frozen partition, under the same
numbers but for 24 (25 there), and one new one. ``finger``, ``regen`` and
``user_demod`` are unchanged by the patch, and in ``ctx`` the patch only
changes what ``supp_gain_q`` loads, so the arguments above hold. ``ctx.sv``
lines are 9 further down than in ``rtl/``.

=============================================  ==============================================
Survivor                                       Answer
=============================================  ==============================================
5: ``pass_ctrl.sv:233``, the ``LOAD`` case     equivalent, see below
match stuck at 1 in the logic of
``supp_index_valid``
12: ``user_demod.sv:82``, ``bist_start_q``     equivalent at the top's ports, as 12 above
never reset
18: ``ctx.sv:337``, the ``ISSUE`` branch       equivalent at the top's ports, as 18 above
match stuck at 0 in the logic of               (``ctx.sv:328`` of ``rtl/``)
``cfg_rdata``
24: ``finger.sv:93``, ``start`` inverted for   equivalent, as 25 above
``fund_tap_q`` (``g_finger[5]``)
96: ``regen.sv:52``, ``clear`` stuck at 1 in   equivalent, as 96 above
the clock gate's enable
97: ``finger.sv:93``, ``start`` stuck at 1     equivalent, as 97 above
for ``fund_tap_q`` (``g_finger[1]``)
109: ``finger.sv:199``, ``chip_enable_q``      equivalent, as 109 above
stuck at 1 for ``supp_q`` (``g_finger[4]``)
=============================================  ==============================================

Mutant 1 (``ctx.sv:250``, bit 7 of ``delay_old - delay_new`` stuck at 0) is
caught by ``delay_step``, whose ECO copy now has the -128 chip step of the
frozen case.

In mutant 5, ``supp_index_valid`` takes ``index_flag[user][1]`` at every W0
beat of a context load (``load_valid`` with ``load_index`` 0), whatever the
state of ``pass_ctrl``. The design takes it only in ``LOAD``, and every W0
beat comes in ``LOAD``. ``ctx`` starts a load burst only from
``load_pending``, which only ``load_start`` sets, and ``pass_ctrl`` raises
``load_start`` once a pass, on its step from ``IDLE`` to ``LOAD``. The W0
beat follows the burst's first read by two cycles, and ``pass_ctrl`` leaves
``LOAD`` only after ``load_seen`` has shown the W9 beat of the same burst,
nine cycles later. A BIST or a register access only delays the burst while
``pass_ctrl`` waits in ``LOAD``, and ``core_rst_n`` clears both state
machines and the beat pipeline together. The command left the mutant
undecided, since the proof needs this invariant of two state machines. A
scratch probe, bound to
``pass_ctrl`` in a build of the ECO bench outside the repository, counted
1,472 W0 beats over the twelve ECO runs at ac05235, none outside ``LOAD``.

The four top survivors (``regen.sv:410``, ``sym_fifo.sv:42``,
``rb_bank.sv:135`` and ``combiner.sv:429``) are the ones argued for the frozen
top above, and the patch changes none of the logic the arguments use.

Scan shift
==========

Scan is inserted by the flow after global placement, so the simulation runs on
a netlist that OpenROAD writes from a placed or final database. The flow lists
each chain in ``scan_chains.rpt`` of its level, in shift order and with the
lock-up latches. The script reads both reports, writes the netlists, and builds
the testbench ``tb/own/scan_shift_tb.sv`` with Verilator. At the top the partition
netlist is linked in as module ``user_demod``, and top chain ``k`` is the
concatenation of chain ``k`` in ``u_demod0`` to ``u_demod3`` and the top's own
part of the chain.

The testbench holds the ``shift`` mode (``scan_en`` and ``scan_mode`` at 1,
both clocks at 25 MHz and in phase, resets inactive) and shifts every chain at
once. Each chain gets a single one followed by zeros, so that the one passes
every flop alone, and then as many pseudo-random bits as the chain is long. The
total is a little over twice the length. It checks:

* every bit at ``scan_out[k]`` exactly ``LENGTH`` cycles after it entered at
  ``scan_in[k]``, where ``LENGTH`` is the flop count of the report (a lock-up
  latch adds no cycle because it is open while the clock is low),
* the walking one in the flop at position ``j`` of the report just before edge
  ``j``, which checks the order of every flop,
* every flop against the pseudo-random bits at three moments near the end,
* the length measured at ``scan_out``, from the cycle the walking one arrives.

The flop checks cover the flops of the level under test, so the order inside a
partition is checked by the partition run and the top run checks the top's own
flops. A report that lacks a chain for a ``scan_out`` port, lists another
number of flops than it gives, or names a flop that is not a scan flop of the
netlist stops the run before the simulation.

Verilator has two states, so the flops start from random values
(``--x-initial unique`` and a random reset seed). A flop that the shift does not
reach then shows up as a mismatch, which is where a four-state simulator would
show an X. Icarus was tried on the partition and crashed after eight minutes
without output, so it is not used here.

The cell models are written by yosys from the kit's typical Liberty file. The
clock gate sg13g2_slgcp_1 is not among them, because the Liberty file describes
it as an integrated clock gate, so the script adds a small latch-and-AND model.
The SRAMs use the kit's behavioural models, which no chain passes through. At
the top the partition is verilated once as a hierarchical block, because four
flat copies take Verilator about 20 minutes to convert.

.. code-block:: sh

   scripts/scan_shift.py                       # both levels, placed databases
   scripts/scan_shift.py --stage 6_final       # both levels, final databases
   scripts/scan_shift.py --level user_demod    # partition only

``--partition-odb``, ``--top-odb``, ``--partition-netlist``,
``--top-netlist``, ``--partition-chains`` and ``--top-chains`` (or the
environment variables of the same names in capitals) point at other inputs.
The log is ``build/sims/scan_shift/scan_shift.log`` and the last line gives
the verdict.


Four-state check after reset
============================

``tb/own/fourstate_tb.sv`` runs in Icarus, which keeps X and Z apart from 0 and 1.
It asserts ``rst_n`` and ``reg_rst_n`` together for 20 ``clk`` cycles with both
clocks running and all other inputs idle, releases each in its own clock, and
starts checking eight ``clk`` and four ``reg_clk`` cycles later. It then reads
``ID`` and ``STATUS``, writes and reads back ``TIME_LC_LO``, and idles for 300
``clk`` cycles. At every falling clock edge from the start of checking, these
outputs must be 0 or 1:

==============================  =====================================================
Level                           Control outputs
==============================  =====================================================
``sic_demod``                   ``dec_valid``, ``reg_ack``, ``bist_done``, ``bist_fail``
``u_demod0`` to ``u_demod3``    ``rg_valid``, ``pass_ready``, ``pass_done``, ``cfg_ack``,
                                ``pw_valid``, ``sym_valid``, ``sym_hold``, ``bist_done``,
                                ``bist_fail``
==============================  =====================================================

The data outputs (``dec_data``, ``dec_tag``, ``reg_rdata`` and the partitions'
data ports) are not checked, except that the three register reads must return
their expected values.

The check runs on the synthesized netlists of both levels by default. Icarus
does not accept the RTL at present, because ``rtl/regen.sv`` assigns a
conditional expression of enum constants to an enum variable without a cast.
``FOURSTATE_SOURCE=rtl`` selects the RTL once that is changed. The kit's flop
and latch models get a clock-to-output of 0.1 ns in a copy under
``build/sims/``. With zero delay, a flop behind a clock gate samples the new
value of a flop on the ungated clock in the same time step.

.. code-block:: sh

   scripts/fourstate.sh                              # synthesized netlists
   FOURSTATE_SOURCE=rtl scripts/fourstate.sh         # RTL
   scripts/fourstate.sh tests/cases/fourstate_fault  # a bad input, must fail

``TOP_NETLIST`` and ``PARTITION_NETLIST`` name other netlists.


Results
=======

Scan shift on the placed databases (``3_place``) of both levels:

=====  ===================  =========================  ==============  ========
Chain  Partition flops      Top flops (own)            Top length      Clock
=====  ===================  =========================  ==============  ========
0      2,430                1,559                      11,279          ``clk``
1      2,430                1,559                      11,279          ``clk``
2      2,430                1,559                      11,279          ``clk``
3      2,429                1,559                      11,275          ``clk``
4      none                 87                         87              ``reg_clk``
=====  ===================  =========================  ==============  ========

Each partition chain ends in one lock-up latch. The partition run passed with
every output bit and every flop state as expected. It takes about 3.5 minutes,
nearly all of it in the Verilator build, and the shift itself runs in under a
second. The top run passed in the same way. It takes about 11 minutes to build
and under a minute to shift.

The four-state check passes on the synthesized netlists in about a minute
(403 ``clk`` and 170 ``reg_clk`` edges checked).

Bad inputs
==========

Each script has been seen to fail on a bad input that is kept with the cases.

``tests/cases/scan_shift_fault/chain_edits.txt`` edits the partition's chain
report before the run: two neighbouring flops of chain 1 change places and
chain 2 loses one flop from its list. The run reports the walking one missing
at the two swapped flops and at every flop behind the dropped one, and a length
of 2,430 at ``scan_out`` against 2,429 in the edited report.

``tests/cases/fourstate_fault/plusargs`` keeps ``reg_rst_n`` high from the
start, so it is never asserted. ``reg_ack`` is then X from the first check,
and the unknown request also reaches ``cfg_ack`` of every partition.

.. code-block:: sh

   scripts/scan_shift.py --level user_demod --faults tests/cases/scan_shift_fault/chain_edits.txt
