=====================================
Scan shift and four-state simulations
=====================================

Two short gate-level simulations complement the testbench. The scan shift
simulation proves that every scan chain of both levels shifts with the length
and order that the flow reports, and the four-state simulation proves that no
control output of ``sic_demod`` is unknown once both resets have been applied.
Both write their work under ``build/sims/``, print a one-line verdict and exit
with a non-zero status when they fail.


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
