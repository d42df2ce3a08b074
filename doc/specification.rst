==================================
SIC demodulator (``sic_demod``)
==================================

The block demodulates the reverse link of one two-antenna cdma2000
sector-carrier and cancels every user once it has been decided, so that weaker
users are despread from a cleaner residual. Samples from the front end fill one
of two 1.25 ms windows while the other window is cancelled in place. A pass
reads that window once, subtracts the regeneration of the four users decided in
the previous pass, writes the residual back and broadcasts it to four identical
demodulator partitions (``user_demod``, instances ``u_demod0`` to ``u_demod3``
from west to east). Each partition despreads one new user per pass and
regenerates the user it despread in the previous pass, so 24 passes serve 96
users.

The block is built in IHP SG13G2. Every number below that verification needs is
given here once, and the port-level behaviour is in the interface
specification.


Numbers the design rests on
===========================

The core clock is 96 times the cdma2000 chip rate of 1.2288 Mchip/s. A
window is one power-control group of 1.25 ms, which is 1,536 chips.

==========================================  ===================  ==========================================
Quantity                                    Value                Derivation
==========================================  ===================  ==========================================
Core clock ``clk``                          117.9648 MHz         96 x 1.2288 MHz
Period                                      8.4771 ns            an SDC may round it down, never up
Chip                                        96 cycles
Window                                      147,456 cycles       1,536 chips x 96
Front-end word in service                   every 48 cycles      one half-chip sample of both antennas
Pass budget                                 2,048 cycles         1,536 chip cycles + 512
Passes per window                           24                   96 users / 4 partitions
Passes per window, total                    49,152 cycles        24 x 2,048
Deadline after the last chip                58,982 cycles        0.4 window (500 us)
Margin for pass starts and the link drain   9,830 cycles         58,982 - 49,152
Register clock ``reg_clk``                  50 MHz (20 ns)       asynchronous to ``clk``
Scan shift                                  25 MHz (40 ns)       both clocks
==========================================  ===================  ==========================================

The 512 cycles of a pass outside the chip stream are shared out as below. The
lead is the only part that grows with the design's choices (context load, the
step back of the code states by up to 383 chips, and the erasures owed), so it
gets a hard limit of 300 cycles from ``pass_start`` to ``pass_ready``.

=================================================  ==============
Part of a pass                                     Cycles
=================================================  ==============
Header and lead (``pass_start`` to all ready)      300 at most
Chips 0 to 1,535                                   1,536
Drain, combining, store and ``pass_done``          180 at most
Spare                                              32
Total                                              2,048
=================================================  ==============

A pass is measured as ``pass_cycles``, from its first header cycle to the last
of the four ``pass_done`` pulses, and ``window_cycles`` runs from the clock
edge that accepts front-end word 3,071 of a window to the edge at which the
decoder accepts the last word produced by that window's passes. The workload
run must show ``pass_cycles`` of at most 2,048 and ``window_cycles`` of at most
58,982. A slow decoder legitimately stretches both, because the sequencer then
leaves chip cycles empty.

In the RTL the lead takes 61 to 155 cycles for ``D`` = 5 to 351, and longer
when erasures are owed. ``pass_done`` came 65 cycles after the last chip in
the first RTL, and the partition's pipelining added about ten. The workload
run (``signoff run signoff/sic_demod.toml --only bench`` at commit bee439a)
gives a ``pass_cycles`` of 1,808 and a ``window_cycles`` of 43,624.

A pass produces about 480 decoder words (four users, each 24 fundamental and 96
supplemental words), which is under a quarter of the link's capacity over the
pass.


Residual buffer and fill
========================

The residual buffer holds two windows in twelve two-port
RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs. A window is three banks of 512 chips,
and a bank is two SRAMs that abut, the even SRAM for half-sample 0 of every
chip and the odd SRAM for half-sample 1. Port A reads for the passes and port B
writes, either the fill or the pass write-back. A window is only ever filled or
cancelled, so the two writers never meet on one SRAM in normal operation.

Chip ``c`` of window row ``w`` lies in bank ``c >> 9`` at address ``c & 511``.
The 64-bit chip word is the odd SRAM word above the even one.

==========  =================================
Bits        Content
==========  =================================
7:0         antenna 0, I, half 0
15:8        antenna 0, Q, half 0
23:16       antenna 1, I, half 0
31:24       antenna 1, Q, half 0
39:32       antenna 0, I, half 1
47:40       antenna 0, Q, half 1
55:48       antenna 1, I, half 1
63:56       antenna 1, Q, half 1
==========  =================================

Every sample is signed 8-bit. A front-end word (``fe_data``) carries bits 31:0
of this layout for one half-sample and is written whole into one SRAM.

Fill
----

``fe_in`` counts the words of the window being filled. A word with both
``fe_valid`` and ``fe_strobe`` is word 0 of a new window, and it toggles the
fill row. The first window after a core reset goes to row 0. Word ``n`` (0 to
3,071) is chip ``n >> 1``, half ``n & 1``. A window is complete when its word
3,071 has been written, and its passes are then due.

A window's passes are due only if ``CTRL.ENABLE`` is 1 when the window
completes. They start once the passes of the previous window have ended, and
clearing ``CTRL.ENABLE`` later does not stop them. A window that completes
while ``CTRL.ENABLE`` is 0 is dropped, and it leaves the valid flags and the
rank as they were. Only the newest complete window waits for passes. It is
dropped if its row reopens before its passes start. A complete window whose
passes have not started is dropped when the next window completes, also while
it waits for its chip-0 state.

Words that arrive after a core reset and before the first strobe are dropped
without setting ``OVERRUN``.

The window count ``W`` (3 bits) increments at every strobe, and the first
window after a core reset has ``W`` = 0. It travels in header 0 of the window's
passes and sets the symbol indices.

System time and codes
=====================

Each window carries the system time at its chip 0 as three LFSR states, the
long code ``LC`` (42 bits) and the short codes ``PNI`` and ``PNQ`` (15 bits
each). After a core reset the first window gets ``LC`` = ``PNI`` = ``PNQ`` = 1,
and every later window gets the previous window's states advanced by exactly
1,536 chips, whether that window was full or not. Software can write
``TIME_LC_LO``, ``TIME_LC_HI`` and ``TIME_PN`` and then set ``TIME_LOAD``. The
next window opened then takes the written states, and ``TIME_LOAD`` clears.

``fe_in`` advances the three registers two chips per cycle during the fill, so
the 1,536 steps to the next window take 768 cycles. A strobe that arrives
before the previous window's steps are done leaves the new chip-0 state
pending, and passes on the new window wait for it. Any number of strobes can
be pending. A complete window that waits keeps its own chip-0 state when a
later strobe opens the other row, and a strobe that takes ``TIME_LOAD`` while
the window before it still waits starts the loaded time only once that
window's state is reached.

All three registers are Galois LFSRs. One step is one chip.

==========  ======  =================  ==================================================================
Register    Bits    Taps               Polynomial
==========  ======  =================  ==================================================================
LC          42      42'h0A8E6F04EF     x^42+x^35+x^33+x^31+x^27+x^26+x^25+x^22+x^21+x^19+x^18+x^17+x^16+x^10+x^7+x^6+x^5+x^3+x^2+x+1
PNI         15      15'h23A1           x^15+x^13+x^9+x^8+x^7+x^5+1
PNQ         15      15'h1C79           x^15+x^12+x^11+x^10+x^6+x^5+x^4+x^3+1
==========  ======  =================  ==================================================================

A forward step of an ``N``-bit register is
``s' = {s[N-2:0], 1'b0} ^ (s[N-1] ? TAPS : 0)``. The step back is
``s[N-1] = s'[0]`` and ``s[N-2:0] = (s' ^ (s'[0] ? TAPS : 0)) >> 1``. The
state at chip ``k`` of a window, where ``k`` may be negative, is the chip-0
state stepped ``|k|`` times forward or back.

The long-code bit of a chip is the parity of ``LC & mask`` with the user's
42-bit mask. The PN bit is ``s[14]`` of the PN state. For chip ``k`` of a user
we form ``a = LC_bit ^ PNI_bit`` and ``b = LC_bit ^ PNQ_bit`` and take
``cI = a ? -1 : +1`` and ``cQ = b ? -1 : +1``. The complex code is
``c = cI + j*cQ``.

Two deviations from 3GPP2 C.S0002 are deliberate, and the front end and the
test cases follow them:

* The short PN sequences have period 2^15 - 1. The extra zero that C.S0002
  inserts to reach 2^15 is left out.
* The HPSK Walsh rotation and decimation of the reverse link are not modelled.
  The code is the plain complex product above.

The pilot uses Walsh 0, the fundamental channel W(4,16) with 16-chip symbols
and the supplemental channel W(2,4) with 4-chip symbols. The two-chip
supplemental cover is not supported.


Passes
======

For a complete window the top runs passes 0 to 23. Before pass ``k``, ``rank``
gives each partition its user of rank ``k``, and the top sends ``pass_start``
with ``pass_user`` and ``pass_num`` to all four partitions. Two header cycles
follow on the broadcast, then the top waits until all four partitions raise
``pass_ready``, and then it streams chips 0 to 1,535. After chip 1,535 it waits
for all four ``pass_done`` pulses.

=========  ========================================================
Header     ``bc_data`` content (other bits 0)
=========  ========================================================
0          [41:0] ``LC`` at window chip 0, [44:42] ``W``
1          [14:0] ``PNI`` at window chip 0, [30:16] ``PNQ``
=========  ========================================================

The chip stream is valid-qualified. With each chip the broadcast also carries a
regeneration request (``bc_rq``) for a chip a fixed number of chips ahead, and
every partition answers its requests in order exactly 5 cycles after the
request sits in its input register. The four answers come back together, are
added in pairs and then in total over two cycles, and wait in a 12-entry fifo
in ``pass_seq`` until their chip is read. Each entry holds the eight sums
clamped to 9 bits, since a sum outside -256 to 255 saturates the residual
whatever the chip. Requests therefore run at most 12 chips ahead. The sequencer can leave any cycle empty, and the chip stream and the
requests then stop together. It does so while the registered OR of the four
``sym_hold`` levels is high.

Cancellation
------------

Pass ``k`` reads each chip, subtracts the regeneration of the four users
despread in pass ``k - 1``, writes the result back at the same address through
port B and broadcasts it. For each of the eight samples of a chip,

* ``sum`` is the sum of the four partitions' 10-bit samples (12 bits signed),
* ``residual = clamp(sample - sum, -128, 127)``.

Pass 0 subtracts nothing because every partition returns zero in pass 0. The
users of pass 23 are not subtracted.

Ranking
-------

``rank`` orders each partition's 24 users by ``pw_est`` (descending), then
``pw_power`` (descending), then local index (ascending), from the reports of
the last window whose passes ran, all 24 or up to a stop. Windows dropped
since then (short, complete while ``CTRL.ENABLE`` is 0, or dropped while
waiting) change nothing, and reports from older windows do not count. A user
that was not reported in that window has ``pw_est`` = 0 and power 0, and a
report with ``pw_est`` = 0 ranks in the same way as no report. After a core
reset and after BIST every entry is invalid, so the first window uses index
order. The sort runs before pass 0 of a window and takes up to 624 cycles.

The reports pass a register at each partition's drop point, so a report
reaches ``rank`` one cycle after its ``pass_done`` reaches ``pass_seq``. The
sort of the next window starts two cycles after the last ``pass_done`` at the
earliest, so the reports of pass 23 are always in.

Symbol merge
------------

``sym_merge`` takes the four partitions' soft-symbol streams round-robin onto
the decoder link and adds the tag ``{user[6:0], channel}`` with
``user = 24 * partition + local index``. The order of words from different
users on the link is not specified. Words of one tag keep their order. No word
is dropped under any ``dec_ready`` pattern, because every partition holds the
sequencer with ``sym_hold`` before its 16-word buffer fills.

The partition raises ``sym_hold`` while its buffer holds more than 10 of its
16 words, or while erasures are owed. The mark must leave room for every word
that can still arrive once the hold is raised. At most 7 chips reach a
partition after its ``sym_hold`` rises. In 7 chips at most one supplemental
word (16 chips) and one fundamental word (64 chips) can complete, and the two
padded last words of a pass may follow, so 4 words arrive at most against 6
free.

The merge takes a word when ``sym_valid`` and ``sym_ready`` are both high at
the partition's pins. The partition sees ``sym_ready`` through its pin register
and withdraws a taken word late, so the top holds ``sym_ready`` low for three
cycles after each transfer.


Despread
========

A partition despreads the user of its ``pass_user`` in every pass. The user's
reference delay ``D`` is 0 to 351 chips (larger values are clamped to 351 at
the load). Finger ``f`` (0 to 2F - 1, ``F`` = ``FINGERS``) has an enable
``en_f`` and an offset ``o_f`` of 0 to 63 half chips, so ``q_f = o_f >> 1`` and
``h_f = o_f & 1``. Fingers 0 to F - 1 take antenna 0 and the rest antenna 1.

The design uses ``FINGERS`` = 3, so fingers 0 to 2 take antenna 0 and fingers 3
to 5 antenna 1. The plan asked for four and accepts three to five, and the
rule is to take the count whose partition comes nearest the estimate of 17,000
cells. A first Yosys mapping gave 52,977 cells at three fingers, 65,666 at four
and 78,456 at five, so three is the nearest. The partition is still about three
times the estimate (see section Floorplan).

The delay limits keep the user's pilot outside the power-control quarter inside
one window. The latest pilot chip of the current group (chip 1,151) arrives at
window chip 1,151 + 351 + 31 = 1,533, which is still in the window. The
earliest user chip that a window touches is -383 (half 0 of a finger at an odd
offset in the regeneration). That is chip 1,153 of the previous group, which
lies in that group's power-control quarter.

All shifts of signed values are arithmetic (they round toward minus
infinity), and ``clamp(x, lo, hi)`` saturates.

Per chip
--------

For every window chip ``c`` (0 to 1,535) and enabled finger ``f``:

* ``k = c - D - q_f`` is the user chip in system time relative to window chip
  0, ``pcg = (k < 0) ? -1 : 0`` marks the previous power-control group, and
  ``kk = k mod 1536``.
* ``r`` is half-sample ``h_f`` of antenna ``a_f`` of residual chip ``c``
  (``rI``, ``rQ``).
* ``cI``, ``cQ`` is the user's code at chip ``k``.
* ``d_I = rI*cI + rQ*cQ`` and ``d_Q = rQ*cI - rI*cQ``. The range of ``d`` is
  -255 to +256, so it is carried in 10 bits.
* ``wF = -1`` when ``kk mod 16`` is 4 to 7 or 12 to 15, else +1.
  ``wS = -1`` when ``kk mod 4`` is 2 or 3, else +1.

The accumulators per finger are then updated as below.

===============  ================================  ==========================================================
Accumulator      Chips                             Update
===============  ================================  ==========================================================
``PA`` pilot     ``pcg`` = 0, ``kk`` < 1,152       ``PA += d``
``QA`` pilot     ``pcg`` = -1, ``kk`` >= 1,152     ``QA += d``
``QB`` pilot     ``pcg`` = 0, ``kk`` >= 1,152      ``QB += d``
``YF``           every chip                        ``YF += d*wF``, closed after ``kk mod 16`` = 15
``YS``           every chip                        ``YS += d*wS``, closed after ``kk mod 4`` = 3
===============  ================================  ==========================================================

Channel estimate
----------------

At pass start a finger's estimate ``H_f`` is the stored one, and the finger is
valid only if its flag ``EV`` is set. The pilot refreshes it during the pass:

* after ``kk`` = 255, 511, 767 and 1,023, ``H_f = PA_f >>> 4`` (I and Q
  separately), ``PA_f = 0``, and the finger is valid for the rest of the pass,
* after ``kk`` = 1,151, ``H_f = PA_f >>> 3`` and ``PA_f = 0``. This is the
  final estimate ``E_f``, which is stored.

Estimates are 13 bits signed. The only value outside that range is +4,096,
which needs ``d`` = +256 on every chip of a block, so ``H_f`` saturates to
-4,096 to 4,095.

Combining
---------

When a fundamental accumulator closes, the finger contributes
``zF = valid_f ? (H_fI*YF_fQ - H_fQ*YF_fI) : 0`` to fundamental symbol
``(pcg, m = kk >> 4)`` and clears ``YF_f``. A supplemental accumulator
contributes ``zS = valid_f ? (H_fI*YS_fI + H_fQ*YS_fQ) : 0`` to symbol
``(pcg, m = kk >> 2)`` and clears ``YS_f``. The estimate and validity used are
those in force after the contribution's chip, so a refresh at that same chip
applies. After window chip 1,535 every finger flushes its open accumulators
into the symbols in progress, which are partial.

Let ``qmax`` be the largest ``q_f`` of the enabled fingers (0 if none). A
symbol is complete once window chip ``c = k_last + D + qmax`` has been
processed, where ``k_last`` is the user chip of the symbol's last chip. Every
enabled finger has then passed it. Symbols whose completion chip is beyond
1,535 are partial at the end of the pass.

A symbol is erased if no enabled finger is valid at its completion (for partial
symbols, after chip 1,535). Otherwise, with ``Zsum`` the sum of its
contributions in this pass and ``P`` its stored partial (0 unless ``PV`` and
the channel's ``IV`` are both set and the symbol is ``N + i`` for a stored slot
``i``, below 3 for the fundamental and below 9 for the supplemental channel),

* ``SH`` = 13 for the fundamental and 11 for the supplemental channel,
* ``soft = clamp(P + (Zsum >>> SH), -127, 127)``, and 0 for an erased symbol,
* the new partial is ``clamp(P + (Zsum >>> SH), -2047, 2047)``, and 0 for an
  erased symbol,
* the decision is 0 for an erased symbol, else -1 when the unclamped
  ``P + (Zsum >>> SH)`` is negative and +1 otherwise.

Every symbol that has chips in the window gets a decision, complete or partial,
and the regeneration uses it in the next pass. The value -128 never occurs as a
soft symbol and marks padding.

Pilot power and power-control signs
-----------------------------------

At the end of the pass the partition reports the pilot power

``pw = min(65535, (sum of (E_I^2 + E_Q^2) over the fingers valid at the end) >>> 8)``

with ``pw_est`` = 1 when at least one finger is valid. A disabled user reports
a power of 0 with ``pw_est`` = 0. The power is also stored in the context.

For the two power-control segments, A (the part of the previous group's
power-control quarter in the window) and B (the part of the current group's),
it computes ``sX = sum of (E_I*(QX_I >>> 4) + E_Q*(QX_Q >>> 4))`` over the
fingers valid at the end, and ``sign_X = (sX < 0) ? -1 : +1``. The
regeneration applies these signs, so a power-control bit that inverts the pilot
in the last quarter is cancelled and not doubled.

Worked example
--------------

Take one path of pilot amplitude 8 on a finger with ``D`` = 0 and ``o`` = 0, no
noise, and both data channels at the pilot's amplitude. The received sample is
``8*c*(1 + bS*wS + j*bF*wF)``. For the pilot part ``d_I = 8*(cI^2 + cQ^2)`` =
16 and ``d_Q`` = 0. The data parts cancel over every whole symbol of the pilot
sum, so after 256 pilot chips ``PA_I`` = 4,096 and ``H_I = 4096 >>> 4`` = 256.

A supplemental symbol with ``bS`` = +1 gives ``YS_I = 4 * 16`` = 64 and
``zS = 256 * 64`` = 16,384. With three such fingers ``Zsum`` = 49,152 and the
soft value is ``49152 >>> 11`` = 24. The fundamental gives the same 24,
because ``YF_Q = 16 * 16`` = 256 and ``3 * 256 * 256 >>> 13`` = 24. The
verification cases use this scale, where an equal-gain user with the three
fingers of one antenna gives soft values near 24.


Symbol order and indices
========================

Every symbol of an enabled user goes out exactly once and in order, even when
the reference delay changes between windows. Each user keeps a next-symbol
index per channel, ``NF`` (mod 768) and ``NS`` (mod 3,072), with an
index-valid flag ``IV``. The absolute index of symbol ``(pcg, m)`` is

* ``J = ((W + pcg) mod 8) * 96 + m`` for the fundamental channel,
* ``J = ((W + pcg) mod 8) * 384 + m`` for the supplemental channel.

The index space therefore covers eight windows, and half of it (four windows)
separates symbols still owed from symbols already sent.

Each enabled channel sends in completion order. With the next index ``N`` (or,
while ``IV`` is clear, ``N`` = the index of ``(pcg 0, m 0)``), a completed
symbol ``J`` has ``delta = (J - N) mod 768`` (3,072). If ``delta`` is 384
(1,536) or more, the symbol was already sent and is skipped. Otherwise the
channel sends ``delta`` erasures (soft 0), then the symbol, and sets
``N = J + 1``. A new user therefore starts at symbol 0 of the group that begins
in its first window.

The erasures owed before the first completed symbol of a pass are known at the
load from ``D``, ``qmax`` and ``W``, and they are pushed before ``pass_ready``
rises, so symbols never wait behind them. The lead can then exceed 300 cycles,
which is expected. Owed erasures go out one per cycle, those of the
fundamental channel first. The next index advances with each erasure, so a
stop in the middle of them keeps the count exact.

Symbols are packed four to a word, the oldest in bits 7:0. At the end of the
pass the last, incomplete word of a channel is padded with -128 (``8'h80``)
and sent. A channel that sent no symbol in the pass sends no word, and a
disabled channel or user sends nothing. At the store the partition writes
``N`` and the partials of symbols ``N`` to ``N+2`` (fundamental) and ``N`` to
``N+8`` (supplemental), with 0 for symbols that have no chips yet.

A window normally carries 96 fundamental and 384 supplemental symbols of a
user, and 95 to 97 (383 to 385) when the reference delay steps.

Worked example of a delay step
------------------------------

A user with ``D`` = 112 and ``qmax`` = 0 completes fundamental symbol
``(0, m)`` at window chip ``16m + 15 + 112``, so symbol 88 completes at chip
1,535, the last chip of the window. The table follows the fundamental channel
through three windows while the delay steps from 112 to 113 and back.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 34 24 8

   * - ``W``
     - ``D``
     - ``N`` at the load
     - First completed symbol
     - Sent
     - Count
   * - 2
     - 112
     - 185
     - ``(-1, 89)``, ``J`` = 185, ``delta`` = 0
     - 185 to 280
     - 96
   * - 3
     - 113
     - 281
     - ``(-1, 88)``, ``J`` = 280, ``delta`` = 767, skipped
     - 281 to 375
     - 95
   * - 4
     - 112
     - 376
     - ``(-1, 89)``, ``J`` = 377, ``delta`` = 1
     - an erasure for 376, then 377 to 472
     - 97

The user was steady at ``D`` = 112 before window 2, so ``N`` = 1 * 96 + 89 at
its load.

In window 3 the symbol that ended at chip 1,535 of window 2 now ends at chip 0,
and without the index it would be sent twice. In window 4 the last chip of
symbol 376 (``(0, 88)`` of window 3, partial at the end of window 3) maps to
window chip -1, which exists in no window. The symbol is never completed, so
the delta rule sends it as an erasure although a partial was stored for it.

Index lapse
-----------

The delta rule tells owed symbols from sent ones only while a user misses at
most three windows in a row. Software must disable and re-enable a user (which
clears ``IV``) after its passes have lapsed for four or more windows, for
example after ``CTRL.ENABLE`` has been low that long.


Regeneration
============

At its despread load the partition latches the user's mask, ``D``, offsets,
finger enables, channel enables and gains (the snapshot). At the end of the
despread pass it adds the final estimates ``E_f`` with their validity, the
decisions and the two power-control signs. In the next pass (``pass_num`` >
0) it regenerates that user for window chips 0 to 1,535, one chip per request.
A register write after the load therefore changes nothing that is subtracted.
In pass 0, for a disabled user, for a user with no valid finger and after a
stop, it answers every request with zero.

For every finger that is enabled and valid at the end of its despread pass,

* ``S = ((E_I*GS) >>> 7, (E_Q*GS) >>> 7)`` and ``F = ((E_I*GF) >>> 7,
  (E_Q*GF) >>> 7)``, with ``GS`` or ``GF`` taken as 0 when its channel is
  disabled,
* ``pc(k)`` is ``sign_A`` for ``pcg`` = -1 and ``kk`` >= 1,152, ``sign_B`` for
  ``pcg`` = 0 and ``kk`` >= 1,152, and +1 otherwise,
* ``bF(k)`` and ``bS(k)`` are the decisions of the symbols that contain chip
  ``k``, and 0 for a disabled channel or a symbol with no decision,
* ``u(k) = pc(k)*E + bS(k)*wS(k)*S + j*bF(k)*wF(k)*F``, where
  ``j*(x, y) = (-y, x)``,
* ``v = u*c``, that is ``v_I = u_I*cI - u_Q*cQ`` and ``v_Q = u_I*cQ + u_Q*cI``,
* the finger's contribution is ``(v_I >>> 5, v_Q >>> 5)``.

Half 1 of window chip ``c`` uses ``k = c - D - q_f``. Half 0 uses the same
``k`` when ``h_f`` = 0 and ``k - 1`` when ``h_f`` = 1, because a path at an odd
half-chip offset spreads each chip over half 1 of one chip word and half 0 of
the next. Each output sample (antenna, half, I or Q) is the sum of the
contributions of that antenna's fingers, clamped to -512 to 511.

Decisions are kept in one ring per channel (128 fundamental and 512
supplemental entries), which the despread user fills and the regenerated user
reads. Erased symbols form a leading run and are kept as a count, not as
entries.

The gains use 128 for the pilot's amplitude. In the worked example of the
despread, ``E_I`` = 256 and ``GS = GF`` = 128 give ``S = F`` = 256 and a
contribution of ``8*c*(pc + bS*wS + j*bF*wF)``, which is exactly the received
path.


Valid flags and erasures
========================

Each partition keeps its valid flags in flops, never in the SRAM.

=============  ==============  ==========================================
Flag           Per             Meaning
=============  ==============  ==========================================
``EV[u][f]``   user, finger    the stored estimate of the finger is valid
``PV[u]``      user            the stored partials are valid
``IV[u][ch]``  user, channel   the next-symbol index is valid
=============  ==============  ==========================================

At the context store the partition sets ``EV`` for every enabled finger whose
estimate was refreshed in the pass and clears it for every other finger. It
sets ``PV``, and ``IV`` for every enabled channel. The stored estimate of
every finger is its ``H_f`` at the end of the pass, which is the loaded value
if it was never refreshed.

A finger without a valid estimate is left out of the combining until its first
refresh in a pass. While no finger of a user is valid its symbols go out as
erasures, it regenerates nothing and it ranks last.

The flags clear as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Flags cleared
   * - ``rst_n``, end of BIST
     - all
   * - Write to W1 or W2 that changes a finger's enable or moves its position
       ``2D + o_f`` by more than 2 half chips
     - ``EV`` of that finger
   * - Write to W0 that changes the mask
     - every ``EV`` of the user, ``PV``
   * - Write that clears a channel enable
     - ``IV`` of that channel, ``PV``, every ``EV``
   * - Write that clears the user enable
     - both ``IV``, ``PV``, every ``EV``
   * - Stopped window, interrupted user
     - ``EV``, ``PV`` (the index is stored)
   * - Stopped window, users not reached
     - ``EV``, ``PV``

A step of one chip or less keeps the estimate. A move on W1 or W2 is judged
with ``D`` clamped to 351, and clearing an enable means a change from 1 to 0.
Each half write is judged against the word it replaces. The flags are sampled
when the load burst reads W0. A write of the kinds above that is served after
that is recorded, and the store then leaves the affected flags clear instead
of setting them from the pass.

The pass of a disabled user writes only the pilot power of W9 (as 0). Every
other word and flag of the user is left as it was.


Stopped and short windows
=========================

A strobe that opens the window under passes stops them at once, because the
fill has priority. The top sends ``pass_stop`` whenever the row under passes
reopens. During an active pass it then waits for all four ``pass_done``
pulses, and it drops the chips still in cycles 0 to 3 of the chip path and
every write-back to the reopened row. Each partition abandons its
pass, pads and sends its incomplete words, stores the interrupted user's
next-symbol indices with ``EV`` and ``PV`` clear, reports ``pw_power`` = 0
with ``pw_est`` = 0, and raises ``pass_done``. Symbols already sent stay sent.
Every user of the partition not despread since the window's pass 0 gets ``EV``
and ``PV`` cleared and an invalid rank entry, and the top sends no pass for
them. ``STATUS.STOPPED`` is set. The erasures of the lost symbols go out at
those users' next pass through the delta rule. A stop that arrives during the
context load lets the load finish and then stores the loaded indices with
``EV`` and ``PV`` clear. A stop also turns off the regeneration snapshot.

A stop that reaches the partitions between two passes finds no pass active,
so each partition clears ``EV`` and ``PV`` of all its users, those despread
earlier in the window included. Near the end of a pass each partition takes
the stop by its own position, so the four can differ: one may abandon the
pass while another has already completed it.

A strobe that reopens the row while the sort runs, before pass 0, stops the
window too. ``STATUS.STOPPED`` is set, the window counts in ``PASS_STATE``,
its ``PASS_CYCLES_MAX`` entry is 0, and every partition clears ``EV`` and
``PV`` of all its users.

The windows-completed count of ``PASS_STATE`` rises when a window's passes
end, whether all 24 ran or they were stopped.

From the cycle the strobe is accepted, write-backs to the stopped window are
dropped, so the new fill is never overwritten.

A strobe that arrives before word 3,071 leaves the window short. ``STATUS.SHORT``
is set and no pass runs on it. Words after word 3,071 and before the next strobe
are dropped and set ``STATUS.OVERRUN``. A short window is dropped like one
that completes while ``CTRL.ENABLE`` is 0, so the valid flags and the rank
stay as they were and no ``pass_stop`` is sent for it. A partition that
receives ``pass_stop`` while no pass is active clears ``EV`` and ``PV`` of all
its users and raises no ``pass_done``.


Chip path and timing budgets
============================

The chip path runs from the read address to the farthest despread accumulator
and may take 8 cycles. It uses 7, and the spare one stays free for the
floorplan. The table gives the registers as built.

=======  ========================================================  ======================================
Cycle    Register                                                  Place
=======  ========================================================  ======================================
0        read address (``read_valid``, ``read_bank``,              ``pass_seq``
         ``read_addr``)
1        SRAM address latch                                        residual SRAM
2        read register (``rd_even_q``, ``rd_odd_q``)               along each SRAM's pin edge
3        select register (``chip_word_q``) at the end of the       ``pass_seq``
         select chain, and the sum of four regenerations
         (``sum_q``)
4        subtract and saturate (``bc_data``, ``wb_valid``)         ``pass_seq``
5        trunk repeater (``bc_data`` in ``u_rep0`` to ``u_rep3``)  drop point above each partition
6        partition input (``chip_data`` in ``bc_in``)              partition pins
7        despread accumulator                                      finger
=======  ========================================================  ======================================

Residual select chain
---------------------

The twelve residual SRAMs lie in one row along the north edge, with the banks
of the two windows alternating from west to east: ``u_bank_w0_b0``,
``u_bank_w1_b0``, ``u_bank_w0_b1``, ``u_bank_w1_b1``, ``u_bank_w0_b2`` and
``u_bank_w1_b2``. Each ``rb_bank`` masks its 64-bit read word with
``pass_select_q``, which is high only in cycle 2 of a chip read from that
bank, and ORs it into the word that arrives on ``chain_in``. The west chain
runs from ``u_bank_w0_b0`` through ``u_bank_w1_b0`` and ``u_bank_w0_b1`` into
``pass_seq``, and the east chain from ``u_bank_w1_b2`` through
``u_bank_w0_b2`` and ``u_bank_w1_b1``. ``pass_seq`` ORs the two ends into
``chip_word_q``. At most one of the six ``pass_select_q`` is high in any
cycle.

The chain has no register, only one AND-OR gate under each pair on repeated
wire, so every bank reaches the select register in the same cycle, and a switch
from one bank to the next neither drops nor doubles a chip. A register on every
link would not do this. Banks nearer the centre would arrive a cycle early, at
each bank switch two chips would meet at one register, and the path from the
farthest bank would take 9 cycles against the 8 allowed. Subtract and saturate
stays at the centre, because the regeneration sum would otherwise have to reach
every pair with one fixed latency.

The slow-corner Liberty gives a clock-to-output of 6.6 ns for
RM_IHPSG13_2P_512x32_c2_bm_bist. Of the 8.48 ns period, the 5% late derate on
the macro takes 0.33 ns, the setup uncertainty 0.25 ns, and the flop's setup
and the clock skew about 0.6 ns (an estimate), which leaves about 0.7 ns for
the wire and the load on ``A_DOUT``. ``A_DOUT`` also allows only 64 fF. At
about 0.17 fF/um, 300 um of wire is about 52 fF, so every bit of a read
register must sit within 300 um of its ``A_DOUT`` pin. Each SRAM gets its own
32-bit read register (``rd_even_q`` and ``rd_odd_q`` in ``rb_bank``) in a 40 um
band along its pin edge. After global placement each bit is moved under its
own ``A_DOUT`` pin, and the floorplan check requires every bit within 300 um
(Manhattan) of that pin. Only a register may follow an SRAM output.

The context SRAM (RM_IHPSG13_1P_256x64_c2_bm_bist) has 5.2 ns at the slow
corner. Its read data goes into a 64-bit read register (``rd_q`` in ``ctx``)
first, and every consumer loads from that register a cycle later.

Partition ports are registered at the pins on both sides. Each gets 55% of the
period outside the partition, so the partition's SDC sets an input and output
delay of 4.662 ns. ``rst_n`` is the exception (see section Clocks and resets).
The top's port budgets are in the interface specification.

Drop points
===========

Each partition's north pin group lies at the centre of its north edge, below
the channel, and we call that place its drop point. Every signal between a
partition and the west end of the strip is registered there, as are the
broadcast, the regeneration return and the pilot power reports. A signal
that crosses the strip therefore has a register at each end of every hop,
and no clock-gate enable or acknowledge reaches across the strip through
logic.

Each drop point holds a ``trunk_repeater`` (``u_rep0`` to ``u_rep3`` from west
to east), a ``cfg_stage`` (``u_cfg_stage0`` to ``u_cfg_stage3``) and the
retiming flop of its reset region. Their registers are given below.

==================  ===================================================  ==============================
Module              Registers                                            Direction
==================  ===================================================  ==============================
``trunk_repeater``  ``bc_valid``, ``bc_hdr``, ``bc_data``, ``bc_rq``,    ``pass_seq`` to partition
                    ``pass_start``, ``pass_user``, ``pass_num``,
                    ``pass_stop``
``trunk_repeater``  ``rg_valid``, ``rg_data``                            partition to ``pass_seq``
``trunk_repeater``  ``pw_valid``, ``pw_user``, ``pw_power``, ``pw_est``  partition to ``rank``
``cfg_stage``       ``cfg_req``, copies of ``cfg_we``, ``cfg_addr``,     west to partition and east
                    ``cfg_wdata``, ``request_out``, ``target_out``
``cfg_stage``       ``ack_out``, ``rdata_out``                           partition and east to west
``cfg_stage``       ``bist_start_out``                                   west to partition and east
``cfg_stage``       ``bist_done_out``, ``bist_fail_out``                 partition and east to west
==================  ===================================================  ==============================

``pass_ready``, ``pass_done`` and ``sym_hold`` go from the partition pins to
registers in ``pass_seq`` in one cycle, at most about 3 mm from the outer
drop points, and the ``sym_`` ports meet ``sym_merge`` in the merge band.

``rank`` enables its clock gate with ``start``, ``busy``, ``next``, the OR of
the four ``pw_valid`` and its own copy of the test busy level. ``start`` and
``next`` come from ``pass_seq`` beside it, ``pw_valid`` from the drop-point
registers, and the busy copy is a register in ``rank`` loaded from
``bist_busy_next``, as ``pass_seq`` and ``fe_in`` load theirs.

Partition control chain
-----------------------

``cfg_bus`` sits at the west end with ``reg_if``, ``csr`` and ``bist_ctrl``,
and it reaches the partitions through a chain of four ``cfg_stage`` registers,
one at each drop point, because a single cycle from the farthest partition to
``reg_if`` does not close (runs/top_signoff.rst). A context access goes out as
one request pulse with the target's index. Each stage passes it east one stage
per cycle, and the target's stage registers it into the partition's ``cfg_req``
instead. The write enable, address and write data travel beside the request,
copied at every stage in every cycle, so they reach the partition with its
request pulse. ``reg_if`` holds them from before the request until after the
answer, so the partition's copies stay stable until its ``cfg_ack``. The answer
goes west the same way. A stage registers its own partition's ``cfg_ack`` and
``cfg_rdata`` when the partition answers, and otherwise the answer from the
stage to its east, which is zero outside an answer. ``cfg_bus`` registers the
answer from stage 0 once more, so ``reg_if`` takes ``context_done`` and
``context_rdata`` from registers beside it and from no partition pin.

The handshake takes any latency. The chain adds ``p`` + 1 cycles out to
partition ``p``, ``p`` + 1 back and one in ``cfg_bus``. With the partition
idle, the core's part of a context access, from ``context_start`` to
``context_done``, takes 11 + 2p cycles for a read and for a write of W0 to W2,
and 9 + 2p for a write that the partition acknowledges without reading the
word (W3 to W9 and words 240 to 255). A load or store burst in progress adds
its remaining length. Accesses still run one at a time.

``bist_ctrl`` sends the start of the partitions' tests east along the same
stages, so partition ``p`` starts its test ``p`` + 1 cycles after
``bist_ctrl`` raises ``part_start``. Each stage registers the AND of its
partition's ``bist_done`` and the stage to its east, and the OR of the
``bist_fail`` levels, so ``bist_ctrl`` sees one level for all four partitions.
Both are levels that hold until the next start, so the different delays of
the partitions do not matter.

Context memory
==============

Each partition keeps the context of its 24 users in one
RM_IHPSG13_1P_256x64_c2_bm_bist. User ``u`` has words ``10u`` to ``10u + 9``.
Words 240 to 255 are plain storage for software, unused by hardware. Software
writes W0 to W2 and hardware writes W3 to W9, so the two never write one word.

=====  ==========  ==================================================================================
Word   Writer      Content
=====  ==========  ==================================================================================
W0     software    [41:0] long-code mask, [42] user enable, [43] fundamental enable, [44]
                   supplemental enable
W1     software    [8:0] ``D``, [25:16] finger enables, [39:32] ``GF``, [47:40] ``GS``, [51:48]
                   supplemental weight (spare, ignored by the frozen design)
W2     software    finger ``f`` offset at [6f+5:6f], ``f`` = 0 to 9
W3-W7  hardware    word ``3+j``: finger ``2j`` estimate [12:0] I, [25:13] Q, finger ``2j+1`` [38:26]
                   I, [51:39] Q, [63:52] one partial (fundamental 0, 1, 2, supplemental 0, 1)
W8     hardware    supplemental partials 2 to 6 at [12i+11:12i], ``i`` = 0 to 4
W9     hardware    [11:0] supplemental partial 7, [23:12] partial 8, [33:24] ``NF``, [45:34] ``NS``,
                   [63:48] pilot power of the last report
=====  ==========  ==================================================================================

Reserved bits are written as 0. Enables at finger positions of ``2F`` and
above are ignored. Partial slot ``i`` holds the partial soft value of symbol
``N + i``.

The ten words fit the largest legal size, ``FINGERS`` = 5, with estimates of
13 bits.

=====================================  ==========  =============
Field group at ``FINGERS`` = 5         Bits        Words
=====================================  ==========  =============
Mask and enables                       45          W0
Delay, enables, gains, weight          39          W1
Offsets (10 x 6)                       60          W2
Estimates (10 x 2 x 13)                260         W3 to W7
Partials (12 x 12)                     144         W3 to W9
Indices (10 + 12)                      22          W9
Pilot power                            16          W9
Total used of 640                      586
=====================================  ==========  =============

The hardware words are nearly full (442 of 448 bits), so a wider estimate would
need an eleventh word per user, which 256 words cannot give.


Clocks and resets
=================

``clk`` clocks everything except the register port, which runs on ``reg_clk``.
``reg_clk`` clocks only ``reg_if``'s own side and its reset logic. Requests
cross by a four-phase handshake with two-flop synchronizers each way, while
address and data are held (see the interface specification).

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
``reg_rst_n`` is released after two ``reg_clk`` edges by its own
``reset_sync`` (``u_reg_rst_sync``).

The core reset is released by one synchronizer, ``u_clk_rst_sync``, and the
release then reaches every region of the strip through the same number of
retiming flops: a root flop at the centre (``u_root_rst_retime``) and one flop
in each region (``g_region_rst[r].u_region_rst_retime``). Every region
therefore leaves reset in the same cycle, after the fourth ``clk`` edge once
``rst_n`` has risen, and each segment (synchronizer to root, root to region
flop, region flop to the region's flops) has a whole period. Each retiming
flop (``reset_retime``) is cleared by ``rst_n`` itself, so assertion stays
asynchronous everywhere, and ``scan_mode`` bypasses it as it bypasses the
synchronizers. The region resets form ``region_rst_n`` in ``sic_demod``.

==============  ==================  =============================================================
Bit             Region              Resets
==============  ==================  =============================================================
0               west control        core side of ``reg_if``, ``csr``, ``cfg_bus``, ``bist_ctrl``
1               fill                ``fe_in``
2 to 7          banks               ``u_bank_w0_b0``, ``u_bank_w1_b0``, ``u_bank_w0_b1``,
                                    ``u_bank_w1_b1``, ``u_bank_w0_b2``, ``u_bank_w1_b2``
8               sequencer           ``pass_seq``
9               rank                ``rank``
10              merge               ``sym_merge``
11 to 14        drop points 0 to 3  trunk repeater, ``cfg_stage`` and the partition's ``rst_n`` pin
==============  ==================  =============================================================

A segment is judged by its recovery check at the slow corner (tree delay with
derate, uncertainty, clock skew and the flop's recovery time), not by its tree
delay alone. In the first routed top the core reset ran from ``u_clk_rst_sync``
through one tree to the flops of the west end, the fill and the banks, and it
missed its recovery check by 0.544 ns at ``u_fe_in`` (runs/top_signoff.rst).

Each partition synchronizes its ``rst_n`` again with its own ``reset_sync``
(bypassed by ``scan_mode``), so all four partitions leave reset together, two
cycles after the top's regions. Their ``rst_n`` is an asynchronous input,
bounded at 8.0 ns with ``set_max_delay -ignore_clock_latency`` and with hold
as a false path. Every core flop is reset except the crossing's held data and
a few pure datapath pipeline registers. The flops whose outputs reach an
SRAM's pins (the fill registers, the read address, the broadcast and
write-back registers, the row under passes, the banks' test controls, and in
each partition the context access and burst state and the stored values)
take their reset synchronously, so a core reset moves those pins only at a
clock edge and never writes a word. A core reset leaves the SRAM contents
as they are, but it clears every valid flag and every rank entry, so nothing
stale is used.

After a core reset ``fe_in`` drops words until the first ``fe_strobe``, and no
pass runs on a window that such a strobe did not open. This prevents a window
that holds data shifted by the reset from being despread.

Clock gating
------------

Clock gates are sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, with
``test_enable`` on ``scan_en``. The explicit gates are one per finger (idle
between passes), one for ``regen``, one for ``rank``, one for the decision
buffers and one for the ``sym_fifo`` storage. Synthesis infers an
sg13g2_slgcp_1 for every enable that drives at least four flops, with its
``SCE`` tied low, and a floorplan step then connects every ``SCE`` to
``scan_en``. The partitions are idle between windows, so most of their
clock stops then.


Clock trees
-----------

The kit's Liberty allows a fanout of 8 on clock nets too, so every leaf of
both trees drives at most 8 sinks. In the partition nine flops in ten sit
behind a clock gate, and the tree builder treats each gate as a sink with the
latency of its own branch, delaying the free registers to match. Before the
builder runs, ``flow/common/clock_tree.tcl`` (both levels) moves each gate to
the centre of the registers it clocks, and gates cluster only with neighbours
within 200 um. In the partition the builder's repeaters stand 250 um apart,
where 100 um gave a chain of twenty buffers. The builder still leaves the
root buffer of a small gated clock driving up to 32 sinks, so a step after it
(``flow/common/clock_fanout.tcl``) splits each such buffer into one buffer per
group of 8 sinks.

At the top, ``clk`` enters at the north edge centre, and the tree builder
takes the whole ``clk`` network from the pin, with each partition's clock pin
as a sink at the insertion delay of its timing view. Its repeaters stand
600 um apart (``flow/sic_demod/config.mk``), because at 250 um the rank's
gated branch, 2 mm along the channel, was 4.4 ns deep. After routing, the
top's first ECO step (``flow/sic_demod/eco_clock.tcl``) adds a chain of
sg13g2_buf_16 repeaters towards each group of sinks whose clock slew exceeds
0.2 ns at the slow corner, so the final top carries those repeaters too.
A later ECO step (``flow/sic_demod/eco_port_clock.tcl``) hangs the leaf
buffers of the symbol merge's port registers, which the builder fed through
a gap between partitions, on one buffer from the leaf that clocks the
merge's clock gates beside them. The last ECO step on the clocks
(``flow/sic_demod/eco_capture_skew.tcl``) gives registers that take an
SRAM's read data one sg13g2_buf_2 on their clock, where the read misses
setup by a little and their own outputs and hold keep slack, and
``flow/sic_demod/eco_rail_ends.tcl`` moves clock cells that sit beyond the
last via stack of a rail end back within 30 um of it.
``reg_clk`` and the gated clocks get trees of their own. The slow timing
models of the layouts before the partition's outline changed gave the
partition's ``clk`` pin an insertion delay of 1.97 to 2.72 ns (``eco5``)
and the top's 1.52 to 5.18 ns (``meco5``); the integration notes, Clocks
and resets, give the other corners and the state of the new layouts.


BIST
====

A ``bist_start`` pulse starts a March C- test of all 16 SRAMs. ``bist_ctrl``
tests the twelve residual SRAMs through their BIST ports and starts each
partition's own ``bist``, which tests its context SRAM. While the test runs,
passes and fill stop and register accesses to contexts wait. The fill, the
system time, the passes and the rank are reset as after a core reset, and no
``pass_stop`` is sent. Words and strobes are ignored during the test, and after
it words are dropped until the next strobe, which opens row 0 with ``W`` = 0
and ``LC`` = ``PNI`` = ``PNQ`` = 1 unless ``TIME_LOAD`` is armed. The registers
keep their values, ``STATUS``, ``PASS_STATE`` and ``PASS_CYCLES_MAX`` included.

March C- writes through port B and reads through port A of the residual SRAMs
and leaves a background of 0. The test takes about 5,130 cycles, plus the wait
of each partition for a context access or burst in progress, because a
partition's ``bist`` starts only after it.

At the end ``bist_done`` rises and stays high until the clock edge after the
one that takes the next ``bist_start``, and ``bist_fail`` shows whether any SRAM failed. ``STATUS.BIST_FAIL`` records a
failure. All valid flags and rank entries are cleared. Every word of every
SRAM reads 0, so software must rewrite the software words W0 to W2 of every user
before it enables passes again.

A ``bist_start`` that arrives while passes run ends them as a core reset
would, and a ``bist_start`` during a running test is ignored.


Scan
====

Scan is full at both levels. Every flop except the first stage of a
synchronizer is an sg13g2_sdfrbpq_1 with its ``SCE`` on ``scan_en``, and
``scan_mode`` bypasses the reset synchronizers and retiming flops. A partition
has four chains, from ``scan_in[3:0]`` on its west edge to ``scan_out[3:0]`` on
its east edge, each ending in a lock-up latch (sg13g2_dllrq_1, open while
``clk`` is low). The next partition therefore sees a chain's data change on the
falling edge, half a period away from any skew between the two trees. Top chain
``k`` (0 to 3) runs from ``scan_in[k]`` through chain ``k`` of ``u_demod0`` to
``u_demod3``, then through a quarter of the top's own ``clk`` flops from east
to west, to ``scan_out[k]``. Chain 4 holds the ``reg_clk`` flops. In the
``shift`` mode both clocks run at 25 MHz with ``scan_en`` and ``scan_mode``
held at 1.

The RTL declares the scan ports and ties ``scan_out`` to 0. The flow replaces
the flops right after the floorplan (``flow/common/scan_replace.tcl``) and
stitches the chains after global placement (``flow/common/scan_stitch.tcl``):
the flops of a clock domain are ordered along a serpentine of 30 um columns
and dealt to the domain's chains in turn, so every chain crosses the block in
the direction of its ports with short hops. The order is written to
``scan_chains.rpt`` in the flow's reports.

====================  ======================================================  ==================
Chain                 Path                                                    Flops
====================  ======================================================  ==================
Partition 0 to 3      ``scan_in[k]``, flops, latch, ``scan_out[k]``           2,429 to 2,430
Top 0 to 3            ``u_demod0`` to ``u_demod3``, then top flops            4 x 2,430 + 1,683
                                                                              to 1,684 (chain 3:
                                                                              4 x 2,429 + 1,683)
Top 4                 ``scan_in[4]``, ``reg_clk`` flops, ``scan_out[4]``      89
====================  ======================================================  ==================

A lock-up latch at the scan input as well would close on the rising edge and
only add a hold check at the pin, so a partition has one at its outputs only.
Because the latch changes ``scan_out`` on the falling edge, ``scan_out`` has
its own budget outside the partition: 2.5 ns in ``func`` and 16 ns in
``shift``. In ``func`` its only load at the top is the next partition's first
scan flop, whose scan input ``scan_en`` deselects.


Floorplan
=========

The block is an east-west strip of 8,458.6 x 1,690.9 um (5.00:1, 14.30 mm^2).
The chip sets its height between the front end to the north and the decoder
to the south. From north to south it holds:

#. one row of the twelve residual SRAMs in R0 along the north edge, pins
   facing south, three bank pairs west and three east of a 212.5 um gap at
   the centre,
#. the channel, 367.7 um high and free on every layer, with ``pass_seq`` and
   ``rank`` at the centre, each bank's read registers and select stage under
   its own pair, ``fe_in`` below the centre gap, ``reg_if``, ``csr``,
   ``cfg_bus`` and ``bist_ctrl`` at the west end, and the drop point of each
   partition above its north pin group,
#. the four partitions in R0 side by side, 40 um apart,
#. a merge band 40 um high with ``sym_merge`` at the centre and the ``dec_``
   pins below it.

The pairs of the two windows alternate from west to east: W0 bank 0, W1 bank
0, W0 bank 1, W1 bank 1, W0 bank 2 and W1 bank 2. Each window therefore spans
the whole strip, and a bank of either window lies above every partition.
``fe_`` reaches the channel through the gap at the row's centre.

The top's logic is placed by its connections, with two exceptions held by
placement regions. Each SRAM's 32 read registers lie in a band 40 um deep
below its pin edge, every bit under its own ``A_DOUT`` pin, because the
SRAM's 6.6 ns clock-to-output leaves about 0.7 ns for the wire. Each drop
point (the trunk repeater and the context access stage of one partition)
lies in a region 480 um wide and 120 um deep centred above that partition's
pin group. The placer puts the drop point's reset retiming flop beside them.

This floorplan replaces the first one, which had a row of six SRAMs on each
side of the channel. There the read data of six banks, four context read
buses, four regeneration returns and the broadcast root met ``pass_seq``
between two rows that block Metal1 to Metal4. The channel had to grow to
240 um and the space under row 1 to 80 um before global routing converged,
the strip came out at 4.54:1, and the routed top still missed setup by
6.2 ns on nets that were routed round that hub (runs/top_signoff.rst). At
this partition size two rows leave about 150 um for the channel at 5:1.

Inside a partition the context SRAM lies centred along the south edge in MX
with its pins facing the logic to the north, with ``regen`` and ``ctx`` beside
it and the fingers between it and the pin registers.

Partition size
--------------

The plan sized the partition from an estimate of 17,000 cells at
``FINGERS`` = 4 and 24 um^2 per cell, scan flops included. It kept the strip's
row height of 630 um and took the width from the area at 54% utilization.
Utilization counts the cells and the SRAM against the core area, as the placer
does.

Synthesis then gave about 57,000 logic cells at ``FINGERS`` = 3 (about 66,000
at 4), at an average of about 15 um^2 on a kit without an adder cell. Each
finger takes about 4,350 cells and ``regen`` about 14,700. The estimate of
17,000 was too low, so the planned size is corrected to 57,000 cells and the
locked ceiling to 114,000, twice that. The routed partition has 56,561 cells,
buffers and ties aside. With the top's own 14,000 the placed total is about
240,000 cells, not the 81,000 first estimated.

The width is fixed at 2,080 um instead of the height, which keeps the top at
5:1, and the flow sets the height from the synthesized area at 54%, counting
every flop at the area of its scan twin.

==========================================  ======================  ======================
Partition item                              Plan                    As built
==========================================  ======================  ======================
``FINGERS``                                 4                       3
Cells                                       17,000 (estimate)       60,809 before scan
Average cell area                           24 um^2 (estimate)      about 15 um^2
Cell area, scan flops included              408,000 um^2            1,052,700 um^2
Context SRAM, 784.48 x 118.78 um            93,200 um^2             93,200 um^2
Cells and SRAM                              501,200 um^2            1,145,900 um^2
Core area at 54%                            928,000 um^2            2,122,600 um^2
Fixed side of the core                      height 612.36 um        width 2,064.48 um
                                            (162 rows of 3.78 um)   (4,301 sites of 0.48 um)
Derived side of the core                    width 1,516 um          height 1,028.16 um
                                                                    (272 rows)
Outline                                     1,540 x 630 um          2,079.6 x 1,043.3 um
==========================================  ======================  ======================

Die size
--------

The partitions and their 40 um channels fix the width, and the 5:1 strip
fixes the height (``DIE_ASPECT`` in the flow). The core is rounded to whole
sites and rows, with a margin of 10.08 um on every side, and the channel takes
what the height leaves. The 2P SRAM is 685.49 x 219.77 um.

=====================================  ==================================  ======================================
Die item                               Plan                                As built
=====================================  ==================================  ======================================
Width                                  4 x 1,540 + 3 x 50 + 2 x 20         4 x 2,079.6 + 3 x 40 + 2 x 10.08
                                       = 6,350 um                          = 8,458.6 um
Height                                 1,270 um                            8,458.6 / 5, down to 442 rows
                                                                           + 2 x 10.08 = 1,690.9 um
SRAM row(s)                            two rows, 440 um                    one row, 219.8 um
Channel                                110 to 130 um                       367.7 um
Partitions                             630 um                              1,043.3 um
Merge band                             40 um                               40 um
SRAM row length                        6 x 685.5 per row                   12 x 685.5 = 8,225.9 um,
                                                                           212.5 um gap at the centre
Aspect ratio                           5.0:1                               5.00:1
Area                                   8.1 mm^2                            14.30 mm^2
=====================================  ==================================  ======================================

The locked goals hold the outline at most 14.5 mm^2 and between 4.95 and
5.05:1. The flow stops with an error if the channel falls below 300 um.

Pins and routing
----------------

=================================================================  =============================================
Top pins                                                           Place
=================================================================  =============================================
``fe_``, ``clk``                                                   north edge, 80 um at the centre, over the
                                                                   row's centre gap
``dec_``                                                           south edge, 80 um at the centre
``reg_``, ``reg_clk``, resets, ``bist_``, ``scan_``                west edge, 300 um level with the channel
=================================================================  =============================================

=================================================================  =============================================
Partition pins                                                     Place
=================================================================  =============================================
``bc_``, ``rg_``, ``pass_``, ``cfg_``, ``pw_``, ``bist_``,         north edge, 160 um at the centre, Metal2
``clk``, ``rst_n``, ``scan_en``, ``scan_mode``                     and Metal4
``sym_``                                                           south edge, east of the context SRAM
``scan_in``                                                        west edge
``scan_out``                                                       east edge
=================================================================  =============================================

Every signal that crosses more than half the strip is registered at the drop
point of the partition it serves, so no single-cycle hop is longer than the
4.2 mm from the centre to the farthest drop point or pair. The widest cut of
the channel, next to the centre, carries about 650 bits: the broadcast and
write-back (64 bits each), two regeneration returns (80 bits each), the
select chain (64 bits), the fill data (32 bits), the context access chain
(about 80 bits) and the controls. The channel has about 875 tracks each on
Metal3 and Metal5 (0.42 um pitch over 367.7 um), so the buses need no
TopMetal1 except to cross the SRAM row.

``clk`` enters at the north edge centre, through the row's gap, and its tree
runs along the channel, with each partition's clock pin taken as a sink at the
latency of its timing view.

Power grid
----------

A partition routes Metal1 to Metal5. Its grid has Metal1 rails and TopMetal1
straps at a 75.6 um pitch, with the supply pins on TopMetal1. The context SRAM
gets Metal5 straps at a 10.08 um pitch over its Metal4 supply pins. The
partition's core grid has no Metal5 straps, because they gave PDN-0179.

The top routes up to TopMetal1. Its grid has TopMetal1 and TopMetal2 straps at
a 75.6 um pitch, with the supply pins on TopMetal2, Metal5 straps over the
residual SRAMs, and a macro grid that joins each partition from TopMetal2. A
core ring on TopMetal2 and TopMetal1 joins every stripe. It is needed because
the TopMetal1 straps stop at the partitions' keep-out, and without the ring
``VSS`` north of the partitions was left floating.

The macro grids keep 6 um off the macros, a row less than the 10 um at which
the rows are cut. pdngen leaves out a rail's via stack whose landing would
reach into a grid keep-out, and with both at 10 um the rails along SRAM row
1 and along the merge band lost theirs, which gave 80.8 mV at one cell of
the first routed top (runs/top_ir_rails.rst). The own IR check now also
fails on any stretch of a Metal1 rail farther than one strap pitch from a
via stack.

The static IR drop of the two levels adds, so the 3% limit (36 mV of 1.2 V) is
shared out as below.

=========  ======  =========
Level      Share   Limit
=========  ======  =========
Partition  2.0%    24 mV
Top        1.0%    12 mV
Total      3.0%    36 mV
=========  ======  =========


The late change
===============

After closure the supplemental term of the regeneration is scaled by a per-user
weight ``w/8``, with ``w`` = 0 to 8 in W1[51:48]. Scaling eight samples every
chip would cost about 960 cells, about twice the 3% of partition instances that
an ECO may change at the planned size (about 510). We apply the weight where the supplemental gain
enters instead. The supplemental gain register (``supp_gain_q``) beside the
context SRAM loads ``GS`` from the context read register once per pass, and the
change puts a shift-and-add on that register's input, so it loads
``(GS * w) >> 3``. The weight sits in the same word as ``GS``, so one read
brings both, and the adder sits after the read register, never straight after
the SRAM output. Values of ``w`` above 8 act as 8. The frozen design ignores
the field, and after the change software writes ``w`` = 8 for full
cancellation. Spare cells are left near the context SRAM.

The weighted gain is ``GS' = (GS * w) >> 3``, truncated, with ``w`` taken as 8
for codes 9 to 15, so it lies in 0 to 255 and equals ``GS`` at ``w`` = 8. The
regeneration then uses ``GS'`` in place of ``GS``, that is ``S = ((E_I*GS') >>>
7, (E_Q*GS') >>> 7)``, and nothing else changes. For example ``GS`` = 203 gives
126 at ``w`` = 5 and 76 at ``w`` = 3. Because the product is formed when the
gain register loads at the despread load, the weight follows the snapshot rule
of the section Regeneration. The reference model gives the changed design with
``python3 model/sic_model.py --weight CASE``, and ``model/gen_cases.py
--weight`` writes its cases into tests/cases/eco. There every user carries
``w`` = 8 unless a case sets another value, and each of the twelve cases of the
frozen design gives the same decoder words as its frozen copy.
