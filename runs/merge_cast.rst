CI: the merge's round-robin as Yosys reads it
==============================================

CI at commit 73577a3 passed every step but the top's mutants, which stopped
before drawing any::

   ERROR mutants      0 of 1 items passed, 225 s
     error run: with no mutant on, run test=workload of sic_demod_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL

The bench on Yosys's reading of the RTL got words of tag 00 and data 0 in
every cycle, and the passes then stalled::

   MISMATCH word tag 00 seq 0 at cycle 168138: got 00000000, expected 0cf602f7
   BENCH ERROR at 4814613.100 ns (cycle 567895): PASS_STATE 00000020 never reached window 1 pass 0

The one-hot round-robin that commit 46c555f put into ``sym_merge`` indexed
its neighbours as ``last_q[2'(p + 3)]`` inside a loop over ``int p``. A size
cast keeps the signedness of its operand, so ``2'(p + 3)`` is a signed
two-bit value, and for ``p`` = 0 it reads -1. Yosys then selects outside the
vector (``Range [-1:-1] select out of bounds``) and the pick is empty while
``pick_valid`` is high, so the merge sends zeros and never frees a slot.
Verilator reads the same index as unsigned, which is why the bench passed on
the RTL itself. The neighbours are now rotations of ``last_q`` and
``slot_full_q`` by concatenation, with no cast. ``sign-off --only mutants``
at the top then runs the twelve runs on Yosys's reading and passes them.
The partition's remaining casts in indices are of signals, not of loop
constants, and its mutants passed in the same CI run.
