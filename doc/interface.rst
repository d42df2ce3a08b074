=================================
SIC demodulator interface
=================================

This document gives what is seen at the ports and registers of ``sic_demod``
and of its partition ``user_demod``. The arithmetic behind the soft symbols,
the regeneration and the valid flags is in the specification, which this
document uses without repeating it.

Every top input is registered before use and every top output comes from a
register, with one exception: ``dec_ready`` enables the decoder link's output
register directly, so that a word is held until it is taken and the link can
carry a word in every cycle. Its 3.8 ns input budget leaves about 4.4 ns for
that enable. Every partition port except ``rst_n`` is registered at the pin.
Transfers happen at rising edges of the port's clock.


Top ports
=========

The budgets are the delays outside the block, at the slow corner. Data ports
are driven by an sg13g2_buf_2 and see a 20 fF load.

===================  ====  =====  ========  ===============  ==============================================
Port                 Dir   Width  Clock     Budget           Meaning
===================  ====  =====  ========  ===============  ==============================================
``clk``              in    1                                 core clock, 117.9648 MHz
``rst_n``            in    1      async                      core reset, active low
``reg_clk``          in    1                                 register clock, 50 MHz, asynchronous
``reg_rst_n``        in    1      async                      register port reset, active low
``fe_valid``         in    1      clk       in 3.4 ns        front-end word valid
``fe_strobe``        in    1      clk       in 3.4 ns        word 0 of a window, only with ``fe_valid``
``fe_data``          in    32     clk       in 3.4 ns        one half-chip sample of both antennas
``dec_valid``        out   1      clk       out 3.8 ns       decoder word valid
``dec_data``         out   32     clk       out 3.8 ns       four soft symbols, oldest in [7:0]
``dec_tag``          out   8      clk       out 3.8 ns       ``{user[6:0], channel}``
``dec_ready``        in    1      clk       in 3.8 ns        decoder accepts the word
``reg_req``          in    1      reg_clk   in 10 ns         four-phase request
``reg_we``           in    1      reg_clk   in 10 ns         write enable, held with ``reg_req``
``reg_addr``         in    16     reg_clk   in 10 ns         32-bit word address
``reg_wdata``        in    32     reg_clk   in 10 ns         write data
``reg_ack``          out   1      reg_clk   out 10 ns        four-phase acknowledge
``reg_rdata``        out   32     reg_clk   out 10 ns        read data, valid while ``reg_ack`` is high
``bist_start``       in    1      clk       in 3.4 ns        one-cycle pulse, starts the SRAM test
``bist_done``        out   1      clk       out 3.8 ns       level, test finished, falls at the edge after the one that takes ``bist_start``
``bist_fail``        out   1      clk       out 3.8 ns       an SRAM failed, valid while ``bist_done``
``scan_en``          in    1      static                     scan shift enable
``scan_mode``        in    1      static                     test mode, bypasses the reset synchronizers and retiming flops
``scan_in``          in    5      shift     in 10 ns         chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
``scan_out``         out   5      shift     out 10 ns        chain outputs, tied 0 before scan insertion
===================  ====  =====  ========  ===============  ==============================================

``scan_en`` and ``scan_mode`` are held at 0 in the ``func`` mode and at 1 in
the ``shift`` mode, where both clocks run at 40 ns.

Front end
---------

A word is taken at every edge where ``fe_valid`` is high, at up to one word per
cycle. There is no backpressure. ``fe_data`` holds, as signed 8-bit values,
antenna 0 I in [7:0], antenna 0 Q in [15:8], antenna 1 I in [23:16] and antenna
1 Q in [31:24]. Words alternate between half 0 and half 1 of a chip, starting
with half 0 at the strobe. ``fe_strobe`` without ``fe_valid`` is ignored.

Decoder link
------------

A word transfers at every edge where ``dec_valid`` and ``dec_ready`` are both
high. While ``dec_valid`` is high and the word has not been taken,
``dec_valid``, ``dec_data`` and ``dec_tag`` do not change.

The tag is ``{user[6:0], channel}``, where ``user = 24 * partition + local
index`` (0 to 95) and ``channel`` is 0 for the fundamental and 1 for the
supplemental channel. ``dec_data`` holds four signed 8-bit soft symbols, the
oldest in [7:0]. A soft symbol lies in -127 to 127, and 0 is an erasure.
-128 appears only as padding after the last symbol of a channel in a pass, in
that channel's last word of the pass.

Words of one tag arrive in symbol order. The order between different tags is
not specified. A user's words for a window all come from the pass that
despreads it, and a window of a steady user gives 24 fundamental and 96
supplemental words.


Registers
=========

The register port decodes the 16-bit word address in full. Unmapped addresses
read 0 and ignore writes, and the access is still acknowledged. Writes to
read-only registers and reserved bits are ignored, and reserved bits read 0.
A write returns read data 0.

==============  =====================  ======  ============  ================================================
Address         Name                   Access  Reset         Content
==============  =====================  ======  ============  ================================================
0x0000          ``ID``                 RO      0x51C00001    block identifier
0x0001          ``CTRL``               RW      0             [0] ``ENABLE``, passes run only while 1
0x0002          ``STATUS``             RW1C    0             sticky events, see below
0x0003          ``TIME_LC_LO``         RW      0             long-code state [31:0] for ``TIME_LOAD``
0x0004          ``TIME_LC_HI``         RW      0             [9:0] long-code state [41:32]
0x0005          ``TIME_PN``            RW      0             [14:0] PN-I state, [30:16] PN-Q state
0x0006          ``TIME_LOAD``          RW      0             [0] armed, cleared by hardware when used
0x0007          ``PASS_STATE``         RO      0             pass progress, see below
0x0008          ``PASS_CYCLES_MAX``    RO      0             longest passes, see below
0x1000-0x1FFF   context                RW      none (SRAM)   ``0x1000 + (p << 10) + (w << 1) + h``, see
                                                             Context window
==============  =====================  ======  ============  ================================================

``STATUS`` bits are set by hardware and cleared by writing 1.

=====  =============  ======================================================
Bit    Name           Set when
=====  =============  ======================================================
0      ``STOPPED``    a strobe stopped the passes of a window
1      ``OVERRUN``    a word after word 3,071 was dropped (words before the
                      first strobe after a reset do not count)
2      ``SHORT``      a strobe arrived before word 3,071 of the window
3      ``BIST_FAIL``  a BIST ended with a failure
=====  =============  ======================================================

``PASS_STATE`` shows the passes.

=======  ======================================================================
Bits     Field
=======  ======================================================================
4:0      the pass running, or the last pass run while idle
5        busy, high from the start of the window's sort, up to about 624
         cycles before the ``pass_start`` of pass 0, until the last
         ``pass_done`` of the window's last pass (23, or the stopped one)
8:6      ``W`` of the window under passes, or of the last one
31:16    windows whose passes have ended (after pass 23 or a stop), mod 65,536
=======  ======================================================================

A window that gets no passes (short, or complete while ``CTRL.ENABLE`` is 0)
does not count in [31:16], and neither does a window whose passes a BIST ends.

``PASS_CYCLES_MAX`` [15:0] is the longest pass, from its first header cycle to
the last ``pass_done``, of the last window whose passes have ended, and
[31:16] is the same for the window before. Both saturate at 65,535. A stopped
window counts its passes up to the stop.

``TIME_LOAD`` [0] arms the time registers. The next window opened takes
``TIME_LC_HI``, ``TIME_LC_LO`` and ``TIME_PN`` as its chip-0 states, and the bit
clears in the same cycle.

Context window
--------------

Partition ``p`` (0 to 3) maps word ``w`` (0 to 255) of its context SRAM at
``0x1000 + (p << 10) + (w << 1) + h``, where half ``h`` = 0 is bits 31:0 and
``h`` = 1 bits 63:32. Addresses with bit 9 set (0x1200 to 0x13FF and the same
range of the other partitions) are unmapped. The word layout is in the
specification, section Context memory.

* Writes to W0, W1 and W2 of a user and to words 240 to 255 are stored as
  written. A 32-bit write changes only its half of the word.
* Writes to W3 to W9 of any user are acknowledged and ignored.
* Reads return the stored half word. Before software has written a word
  after power-up, the content is undefined. After BIST every word reads 0.

Supplemental weight (after the ECO)
-----------------------------------

The supplemental weight ECO gives the spare bits W1[51:48] of each user a
meaning. The frozen design ignores them.

=========  ==========  =====  ==================  =======================================
Word       Bits        Name   Reset and BIST      Meaning
=========  ==========  =====  ==================  =======================================
W1         51:48       ``w``  none (SRAM), 0      supplemental regeneration scaled by w/8
                              after BIST
=========  ==========  =====  ==================  =======================================

With ``w`` = 8 the partition regenerates the supplemental channel exactly as
the frozen design does. With ``w`` = 0 it subtracts nothing of that channel,
and the channel stays in the residual. Codes 9 to 15 act as 8. Other values
scale the supplemental gain as the specification gives in The late change.
The field has no reset of its own, because it lives in the context SRAM. After
BIST it reads 0, so software must write the weight with the rest of W1 before
it enables the user again, as it must for every software word.

The partition reads the weight with ``GS`` at the user's despread load and
keeps the product for the regeneration in the next pass, like the rest of the
regeneration snapshot below. A weight write served before the load is used in
that pass. A write between the load and the store of the user's own pass, or
between the load and the regeneration pass, changes nothing that is
subtracted in this window and counts from the user's next despread load. A
weight write clears no valid flag. The ``weights`` case
(tests/cases/eco) has one write of each kind.

Handshake and crossing
----------------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
valid and holds all four until ``reg_ack`` rises. ``reg_ack`` rises when the
access is done, and for a read ``reg_rdata`` is then valid. The master drops
``reg_req``, and ``reg_ack`` falls after that. The master must not raise
``reg_req`` again until ``reg_ack`` is low. ``reg_rdata`` has no meaning at
other times.

The register side captures the address, write enable and write data into held
registers while the handshake is idle. They freeze one ``reg_clk`` cycle
before its request level rises and do not change until the handshake is idle
again. They also stay frozen while the register side is in reset and in the
``reg_clk`` edge after its request level falls, so a register reset never
hands the core an access that the bus shows during the reset (Register reset
alone gives the reset's minimum length). Its request level crosses into ``clk`` through a two-flop
synchronizer, and the core's acknowledge level crosses back through another.
Once the register side has seen the acknowledge it raises ``reg_ack`` and drops
its request level. ``reg_ack`` then stays high until ``reg_req`` falls, whatever
the core does in between, and a new request starts only when the register side
also sees the core's acknowledge low.

The core captures read data into its own held register before it raises the
acknowledge and does not change it while the acknowledge is high. The held
registers have no reset, so a reset of either side never changes data that the
other side is still using. Every path from the held registers into the other
clock is bounded at 8.0 ns.

The core takes a request when it sees the request level high while idle, and
copies the held access into its own registers. It performs a core register
access at once. A context access goes to the partition (``cfg_req``) once no
BIST runs, and completes when ``cfg_ack`` returns. The core raises its
acknowledge one cycle after the read data is captured and keeps it high until
it sees the request low. If the request level falls while the access is still
in progress, the core finishes the access and raises no acknowledge.


Partition ports
===============

Every partition port is on ``clk`` and registered at the pin, with 4.662 ns
(55% of the period) outside the partition each way. ``rst_n`` is the exception.
The partition synchronizes it again with its own ``reset_sync``, so it is an
asynchronous input bounded at 8.0 ns.

==============  ====  =====  ===============================================================
Port            Dir   Width  Meaning
==============  ====  =====  ===============================================================
``clk``         in    1      core clock
``rst_n``       in    1      the top's core reset from the drop point's retiming flop, synchronized again inside
``bc_valid``    in    1      residual chip on ``bc_data``, counted from 0 after the header
``bc_hdr``      in    1      header on ``bc_data``, two consecutive cycles (header 0, header 1)
``bc_data``     in    64     chip word or header
``bc_rq``       in    1      pulse, requests the next regeneration chip (0, 1, 2 ...) of the pass
``rg_valid``    out   1      answer to a request
``rg_data``     out   80     eight 10-bit samples, zero when nothing is regenerated, sample
                             ``i`` at ``[10i+9:10i]`` with ``i`` = 4 x half + 2 x antenna + (0 for
                             I, 1 for Q), the order of the chip word
``pass_start``  in    1      pulse, a pass begins, with ``pass_user`` and ``pass_num``
``pass_user``   in    5      local index (0 to 23) of the user to despread
``pass_num``    in    5      pass number (0 to 23)
``pass_stop``   in    1      pulse, the window under passes is stopped
``pass_ready``  out   1      level, leads done and no erasures pending
``pass_done``   out   1      pulse, context stored and ``pw_`` report sent
``cfg_req``     in    1      pulse, context access with ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
``cfg_we``      in    1      write enable
``cfg_addr``    in    9      ``{word[7:0], half}``
``cfg_wdata``   in    32     write data
``cfg_ack``     out   1      pulse, access done, with ``cfg_rdata`` for reads
``cfg_rdata``   out   32     read data
``pw_valid``    out   1      pulse, pilot power report of the user despread in the pass
``pw_user``     out   5      local index of the reported user
``pw_power``    out   16     pilot power
``pw_est``      out   1      the user has a valid finger estimate at the end of the pass
``sym_valid``   out   1      soft-symbol word valid
``sym_data``    out   32     four soft symbols, oldest in [7:0]
``sym_user``    out   5      local user index
``sym_chan``    out   1      0 fundamental, 1 supplemental
``sym_ready``   in    1      the merge accepts the word
``sym_hold``    out   1      level, the sequencer must leave chip cycles empty
``bist_start``  in    1      pulse, starts the March test of the context SRAM
``bist_done``   out   1      level, high after the test until the test starts again (Pass protocol)
``bist_fail``   out   1      valid with ``bist_done``
``scan_en``     in    1      scan shift enable
``scan_mode``   in    1      test mode
``scan_in``     in    4      chains 0 to 3, west edge
``scan_out``    out   4      chains 0 to 3, east edge, tied 0 before scan insertion
==============  ====  =====  ===============================================================

Pass protocol
-------------

The top pulses ``pass_start`` to all four partitions, sends header 0 and header
1 on two consecutive cycles with ``bc_hdr`` high, and waits until all four
``pass_ready`` are high. It then sends chips 0 to 1,535 with ``bc_valid``,
leaving cycles empty while any ``sym_hold`` is high, and sends ``bc_rq``
pulses ahead of the chips. ``rg_valid`` and ``rg_data`` answer each
``bc_rq`` exactly 5 cycles after the request sits in the partition's input
register, in order. After chip 1,535 the top waits for four ``pass_done``
pulses before it starts the next pass.

``pass_ready`` rises once per pass, when the lead is done and the erasures owed
have been pushed, and it falls with ``pass_done``. It is low after reset. It
must rise within 300 cycles of ``pass_start`` when no erasures are owed.
``pw_valid`` comes before or with ``pass_done``. Two timing rules keep the top
from taking a level left over from the previous pass:

* the partition drops ``pass_ready`` within 4 cycles of ``pass_start``
  reaching its input register,
* the top ignores ``pass_ready`` for 8 cycles after ``pass_start`` leaves the
  broadcast root.

The top holds each partition's ``pass_done`` pulse until the next
``pass_start``, and the pass ends when all four are held.

A ``pass_stop`` during a pass makes the partition abandon it, send its padded
words and the ``pw_`` report (power 0, ``pw_est`` 0), store the interrupted
user and pulse ``pass_done``. During the context load it first lets the load
finish. A ``pass_stop`` outside a pass clears ``EV`` and ``PV`` of all users
and gives no ``pass_done``.

A ``bist_start`` ends a pass in progress as a core reset would. The partition
sends no report and no ``pass_done``, drops ``pass_ready`` and takes the
next ``pass_start`` after the test as a fresh one. A load or store burst
already running completes first. ``bist_done`` falls when the partition's
test starts, at the second edge after its pin register takes ``bist_start`` at
the earliest, later when a context access or burst is in progress.

The last chance to interrupt a pass is one edge before ``pass_done``. A
``pass_stop`` that the partition's pin register takes at the clock edge just
before the first edge at which ``pass_done`` is high finds the pass complete,
so the report and the store are those of the full pass, and only the users not
despread since pass 0 are cleared. One taken at that edge or later is a stop
outside a pass.

A ``sym_`` word transfers at every edge where ``sym_valid`` and ``sym_ready``
are both high at the partition's pins, and the word does not change until
then. The partition sees ``sym_ready`` through its pin register and can
withdraw a taken word up to two cycles late, so the top holds ``sym_ready``
low for three cycles after each transfer. ``cfg_`` accesses are
one at a time, because the top waits for ``cfg_ack`` before it sends the next
``cfg_req``.


Where requests meet
===================

This section gives, for every resource that two requests can reach at once,
the outcome or the statement that the order is free.

Register access and the context load and store
----------------------------------------------

The context SRAM has one port. The partition reads all ten words of the user at
the despread load and writes W3 to W9 at the store. A software access waits
while a load or store burst is in progress and is served in the next free
cycle. When a software access and a burst would start in the same cycle, the
burst goes first. A read therefore returns the word as it stands after every
burst that started before it.

A write to W0, W1 or W2 that is served before the user's load is used by that
pass. One served after the load is used from the user's next pass, and it also
counts for the valid flags as described in the specification, section Valid
flags and erasures.

Software and hardware context words
-----------------------------------

Hardware writes only W3 to W9 and software only W0 to W2 and words 240 to 255,
so they never write the same word. The two halves of a software word are two
separate accesses, and a load can fall between them and see one half new. Each
half write is judged alone for the valid flags, against the half it replaces.
The long-code mask and the offset of finger 5 span both halves. To change a
mask without a pass on a mixed mask, software writes the high half of W0 with
the user enable clear, then the low half, then the high half with the enable
set.

The regeneration snapshot
-------------------------

The regeneration in pass ``k`` uses the values latched at the user's despread
load in pass ``k - 1``. A write between that load and the regeneration changes
nothing that is subtracted. It applies from the user's next despread load. A
write between the load and the store of the user's own pass is recorded, and
the store leaves the affected flags clear.

Fill and passes
---------------

The fill writes one window row and the passes read and write back the other,
so they never meet. The stop is the one exception. From the cycle a strobe is
accepted, write-backs to the window it opens are dropped and the fill has port
B.

A strobe during passes
----------------------

A strobe that opens the window under passes stops them as described in the
specification, section Stopped and short windows. If the strobe falls in the
cycle of the last ``pass_done`` of pass 23, or later, the window counts as
finished and nothing is stopped. When the window that has just completed is
waiting for the stopped passes, its own passes start once the stop has ended.

Register writes and the time registers
--------------------------------------

A register write that lands in the cycle a strobe is accepted takes effect
after the strobe. A ``TIME_LOAD`` write of 1 in that cycle therefore arms the
following window, and the window just opened uses the register values from
before the write, so a ``TIME_LOAD`` write wins over the hardware clear in
the same cycle. When hardware sets a ``STATUS`` bit in the cycle that a write
clears it, the bit stays set. A read of ``STATUS``, ``PASS_STATE`` or
``PASS_CYCLES_MAX`` in the cycle it changes returns the old or the new value,
never a mix, and the order is free.

``CTRL.ENABLE`` is looked at when a window completes. Clearing it later lets
that window's passes run and finish.

BIST and function
-----------------

While the test runs, fill and passes stop, strobes are ignored, and register
accesses to contexts wait until the end. Other register accesses proceed. A
``bist_start`` while passes run ends them as a core reset would. No
``pass_stop`` is sent and ``STATUS`` is left as it was. A context access or a
load or store burst already running in a partition completes before that
partition's test starts. A ``bist_start`` during a test is ignored.

After the test, all valid flags and rank entries are clear and every word of
every SRAM reads 0. Words are dropped until the
next strobe, which opens row 0 with ``W`` = 0 and the reset system time unless
``TIME_LOAD`` is armed. The registers keep their values, ``STATUS``,
``PASS_STATE`` and ``PASS_CYCLES_MAX`` included.

The decoder link
----------------

The four partitions meet at ``sym_merge``, which serves them round-robin. The
order between tags is free. No word is lost or duplicated under any
``dec_ready`` pattern.


Resets of one domain
====================

The two resets are independent. Either can be asserted alone at any time,
including in mid-traffic.

==========================  ======================================  ======================================
                            ``rst_n`` alone                         ``reg_rst_n`` alone
==========================  ======================================  ======================================
Cleared                     ``CTRL``, ``STATUS``, ``TIME_*``,       register-side pin registers, request
                            ``PASS_STATE``, ``PASS_CYCLES_MAX``,    level, acknowledge synchronizer,
                            fill, ``W``, system time, passes,       ``reg_ack``
                            rank, partitions, valid flags,
                            symbol buffers, BIST state, core
                            side of the crossing
Kept                        SRAM contents, the crossing's held      every core register, contexts,
                            registers, the register side            fill, passes, decoder link
``fe_``                     ignored                                 normal
``dec_``                    ``dec_valid`` low, buffered words lost  normal
``reg_``                    no acknowledge, a held request waits    ``reg_ack`` low, requests ignored
``bist_``                   ``bist_start`` ignored, ``bist_done``   normal
                            and ``bist_fail`` low
==========================  ======================================  ======================================

Both resets act at once when asserted. ``reg_rst_n`` is released by the
second ``reg_clk`` edge after the pin rises and ``rst_n`` by the fourth ``clk``
edge, so those edges still count as reset.

Core reset alone
----------------

A request that has no ``reg_ack`` yet when ``rst_n`` is asserted, or that
arrives during the reset, is served after the core leaves reset, as if it had
arrived then, and a read returns the value after the reset. When the core had
already performed the access just before the reset, the order is free. The
register side either takes the acknowledge from before the reset, and a write
is then undone by the reset like any register value, or the access is
performed again after it. Every register and context write is idempotent, so
the second form does no harm. An access that already has ``reg_ack`` is not
touched, and ``reg_ack`` stays high until ``reg_req`` falls.

After release ``fe_in`` drops words until the next strobe, so a word in the
first cycle after release that is not a strobe is dropped. A strobe is taken
from the fifth clock edge after ``rst_n`` rises, and it opens window 0 with
``W`` = 0 and the reset system time. A register access in the first cycle after
release is served normally and reads the reset values.

Register reset alone
--------------------

``reg_ack`` falls at once and the register side forgets its access. An access
that the core had already taken completes, a context access even if it still
waits for BIST, and the core raises no acknowledge for it, or drops the one it
has once it sees the request low. An access that the core had not yet taken is
not performed. The master cannot tell which happened, so it repeats any access
that was not acknowledged.

After release a new request starts only when the register side sees the core's
acknowledge low, and the core takes it only after it has finished the earlier
access. The first request after release therefore gets its own acknowledge and
read data, and a request in the first cycle after release is served normally.
This relies on the register side staying in reset for at least two ``reg_clk``
edges (40 ns), which is longer than the core needs to see the request fall and
drop its acknowledge (four ``clk`` cycles, 34 ns).
