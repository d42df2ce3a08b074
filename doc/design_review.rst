=============
Design review
=============

Before any design work the plan was reviewed against the requirements by
working concrete cases through it. Every fault below was shown with a failing
case, and the plan was fixed before the specification was written. The
covering runs are the testbench runs of the sign-off configuration
(``+test=NAME``), the model checks and the flow's own checks. The last column
gives the status at commit 6a90db8, where the sign-off stages ``lock``,
``design`` and ``bench`` pass at both levels.

=======================================  ==========================================  ======
Check                                    Result                                      Status
=======================================  ==========================================  ======
Bench runs against the model             12 of 12                                    pass
``pass_cycles`` (workload)               1,796 against 2,048                         pass
``window_cycles`` (workload)             43,325 against 58,982                       pass
Coverage, top                            97.8% of lines, 96.6% of branches           pass
Coverage, partition                      within the sign-off limits                  pass
Mutants, top                             27 of 30 and 18 of 20 caught                pass
Model checks                             8 of 8                                      pass
ECO trial synthesis                      ``ctx`` grows by 119 cells against 1,603    pass
                                         (3% of 53,464)
=======================================  ==========================================  ======

Timing is not closed at either level, scan chains are not inserted, and
routing, IR drop, DRC and LVS have not been run. Every covering item that
depends on them is still open below.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A user at a reference delay of 112 chips completes a symbol at chip
       1,535. A step of the delay to 113 makes the same symbol end at chip 0
       of the next window, so it is sent twice, and the opposite step loses
       one. Every window still carries the same number of words, so the
       decoder cannot see the slip.
     - high
     - Next-symbol indices per user and channel in the hardware context
       words, with the delta rule. A window carries 95 to 97 fundamental and
       383 to 385 supplemental symbols, and a channel's last word is padded
       with -128.
     - ``delay_step`` (steps of +1, -1 and +5 chips in mid-traffic)
     - passes
   * - DR-2
     - In the first window after enable, BIST or a core reset the stored
       estimate is another call's data or the March background, and the
       window goes out as valid symbols. Even a correct estimate is 1.6 ms old
       late in the window, which at 100 km/h and 1.9 GHz inverts about a third
       of single-path decisions.
     - high
     - Estimates refreshed every 256 pilot chips during the pass. Valid flags
       in flops per finger and user, cleared by reset, the end of BIST, a
       stopped window and writes that give a finger a new path. While no
       finger is valid, erasures, no regeneration and last rank.
     - ``first_window``, ``bist``, ``core_reset``, and the model's fading case
       with and without the refresh
     - all pass
   * - DR-3
     - ``dec_ready`` low for 300 cycles overflows a 16-word buffer by about 7
       words per partition, and the lost words shift the user's later symbols
       without a trace.
     - high
     - Nothing is dropped. ``sym_hold`` above a high-water mark makes the
       sequencer leave chip cycles empty, and the chip stream and the
       regeneration requests skip the same cycles.
     - ``backpressure`` (low spells of 300 to 600 cycles)
     - passes
   * - DR-4
     - ``rst_n`` low for 20 cycles at fill word 1,000 makes word 1,001 land at
       chip 0. The next strobe opens passes on a window whose data is 500.5
       chips early with the halves swapped, and all 96 users are despread off
       their codes.
     - high
     - After a core reset the fill drops words until the first strobe, and no
       pass runs on a window that such a strobe did not open.
     - ``core_reset`` (mid-fill and mid-pass, a word and a register access in
       the first cycle after release)
     - passes
   * - DR-5
     - The regeneration reloaded the software words a pass after the
       despread. A register write in between moved a finger or enabled a
       channel, and the subtracted copy no longer matched the user.
     - medium
     - The partition latches everything the regeneration needs at the
       despread load.
     - ``regen_snapshot``
     - passes
   * - DR-6
     - A partition whose next user is disabled kept driving its last
       regeneration value, and the sequencer subtracted that constant from
       every chip of every later pass.
     - medium
     - A partition that regenerates nothing returns zero.
     - ``disabled`` (disabled users and channels in one partition)
     - passes
   * - DR-7
     - ``pass_cycles`` measured from header to header reads about 100,000 for
       pass 23, which waits for the next window. ``window_cycles`` from the
       closing strobe is 48 cycles looser than the requirement, and "the last
       soft symbol" was undefined for symbols that straddle the window end.
     - medium
     - ``pass_cycles`` runs from a pass's first header cycle to its last
       ``pass_done``. ``window_cycles`` runs from front-end word 3,071 to the
       decoder's acceptance of the window's last word.
     - ``workload``, judged by the locked goals of 2,048 and 58,982
     - passes (1,796 and 43,325)
   * - DR-8
     - Scaling the supplemental regeneration by ``w/8`` on eight samples every
       chip costs about 960 cells against the ECO limit of about 510
       instances, and adds about 3 ns to the path.
     - high
     - The weight is applied once per pass where the supplemental gain is
       loaded, in a register beside the context SRAM. Four spare bits are
       reserved in the gains word.
     - Trial synthesis of the ECO patch, then the ECO's own instance count
       and frozen-design checks
     - trial passes (119 cells against 1,603), ECO open
   * - DR-9
     - A 64-bit read register at the end of a bank pair puts ``A_DOUT[0]``
       about 1,350 um away (234 fF against 64 fF), and the repair buffer
       leaves about 0.1 ns of slack.
     - medium
     - One 32-bit read register per SRAM in a 40 um band along its pin edge,
       each bit moved under its own ``A_DOUT`` pin after global placement.
     - Placed timing of every ``A_DOUT`` path at the slow corner, and the
       floorplan check in CI
     - the floorplan check holds every bit within 300 um, timing open

The review also recomputed these budgets and found them closed: the bank pairs
between the drop gaps, the partition area at 54%, the die height with a
channel of at most 130 um, the channel routing with Metal5 over the SRAM rows,
the context at estimates of 13 bits, a pass of about 1,990 cycles, the IR-drop
shares, the crossing bound and the ``dec_`` output slack. The partition then
came out about three times the estimated cell count, so the floorplan was
derived again from the synthesized area (the specification, section
Floorplan). The partition is over the locked ceiling of 34,000 cells, which is
open.


Second review
=============

A second review of the plan found six more faults, each answered in the design
as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Response
     - Covered by
     - Status
   * - DR-10
     - The pilot regeneration ignored the power-control bit. A pilot inverted
       in the last quarter is added instead of removed, which doubles its
       interference there.
     - high
     - The despread sums the combined pilot of each power-control segment in
       the window (the previous group's quarter at the head, the current one's
       at the tail), decides its sign, and the regeneration applies it.
     - Random power-control bits in every case, and the model check that the
       residual in the last quarter falls with cancellation
     - all pass
   * - DR-11
     - The next-symbol indices of a new user were undefined, because the SRAM
       holds garbage at power-up.
     - high
     - An index-valid flag per user and channel, cleared by reset, BIST and
       disabling. While it is clear the user starts at symbol 0 of the group
       that begins in the window.
     - ``new_user``, and the gate-level runs from random starts
     - run passes, gate-level runs open
   * - DR-12
     - A path or mask write during the user's own pass left the old estimate
       valid after the store.
     - medium
     - Writes between the user's load and store are recorded, and the store
       leaves the affected flags clear.
     - ``register_hazards``
     - passes
   * - DR-13
     - No pass sent the erasures of a stopped window, so the decoder lost
       count.
     - high
     - The next-symbol index counts windows (mod 8, 768 and 3,072). The
       interrupted user's index is stored at the stop, and the next pass of
       each user sends the erasures owed before its first symbol.
     - ``strobe_stop``
     - passes
   * - DR-14
     - The late change would put an adder between the context SRAM's output
       and the gain register.
     - high
     - The context read data goes into a read register first, and the
       supplemental gain register loads from it a cycle later. The weight bits
       sit in the same word as the gain.
     - Placed timing of that path before and after the ECO trial
     - open
   * - DR-15
     - A reset of one domain changed crossing data that the other domain was
       still using.
     - high
     - The crossing's address, write-enable, write-data and read-data
       registers have no reset. The request registers load only while the
       handshake is idle, and the read data only before the acknowledge
       rises.
     - ``reg_reset``, ``core_reset``, and the crossing check of sign-off
     - runs pass, crossing check open


Review of the floorplan revision
================================

The move to a single SRAM row along the north edge (specification, Floorplan)
was reviewed in the same way, against its budgets and its data flow. The
three faults below were answered in the RTL before any layout of the new
floorplan, so the timing that covers them is still open. The status is that
at commit bee439a.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - A register at every link of the residual select chain sends a chip of
       W0 bank 0 through read address, SRAM, read register, select,
       subtract, two link registers, drop repeater, partition input and
       accumulator, 9 cycles against 8. The turnaround pays only for the pass
       budget and cannot buy back a cycle of the 8.
     - high
     - The select is one AND-OR link per pair (``chain_in`` of ``rb_bank``),
       combinational on repeated wire from the read registers to the one
       select register ``chip_word_q`` in ``pass_seq``, so the chip path keeps
       7 stages. Subtract and saturate stays at the centre.
     - The specification's stage table with the as-built registers, and the
       routed top's timing of the select path from the farthest pair at the
       slow corner
     - stage table done, timing open
   * - DR-17
     - With links of unequal depth, chip 511 from one pair and chip 512 from
       the next meet at one link register in the same cycle at the bank
       switch, so every partition loses a chip in every pass, in both windows.
     - high
     - Every pair reaches the select register with the same latency, because
       the chain has no register. The regeneration sum keeps its one fixed
       latency.
     - ``workload`` and the other bench runs, which cross every bank switch
       in every pass and compare every symbol with the model, and a
       testbench assertion that at most one ``pass_select_q`` of the six is
       high in a cycle
     - runs pass, assertion passes (``make check-rtl``)
   * - DR-18
     - The rule of a synchronizer per region where a tree would not reach its
       flops within one period accepts the 7.4 ns core reset tree, whose
       recovery check at the slow corner sums to about 8.70 ns against 8.48
       ns. Several synchronizers sampling one release can also free regions a
       cycle apart.
     - medium
     - One synchronizer (``u_clk_rst_sync``) releases the core reset, and the
       release reaches every region through a root retiming flop at the
       centre and one in the region, so every region leaves reset in the same
       cycle and each segment has a whole period. ``rst_n`` asserts every
       retiming flop, and ``scan_mode`` bypasses them. Segments are judged by
       their recovery check.
     - Recovery and removal at every corner in both modes, flat across the
       levels (the routed top's timing), and a testbench assertion in the
       reset runs that every bit of ``region_rst_n`` rises in the same cycle
     - ``core_reset`` and ``reg_reset`` pass, assertion passes (``make check-rtl``), timing open

The review also recomputed these budgets and found them closed: the heights
and area of the single-row outline (a channel of 366.7 um, 14.31 mm2 and
5.00:1), about 650 bits at the worst cut of the channel against 1,746 tracks
on Metal3 and Metal5, about 322 pins in a partition's 160 um pin group, the
fill path through the gap at the centre of the row, and single-cycle hops of
at most 4.2 mm.
