First synthesis and the finger count
====================================

Run at commit 02a872a (RTL before the write-back fix; the fix does not touch
the partition). The partition was mapped with Yosys alone (``synth
-flatten``, ``dfflibmap`` and ``abc`` on the slow Liberty, the context SRAM
as a black box) for each legal ``FINGERS``::

   FINGERS   cells    flops   clock gates
   3         52,977   8,385    9
   4         65,666  10,003   11
   5         78,456  11,691   13

The plan estimates 17,000 cells per partition, and the rule is to take the
finger count that comes nearest. We set ``FINGERS`` = 3. The same RTL at
``FINGERS`` = 4 went through the flow's synthesis (hierarchical, ``ABC_AREA``,
clock gates inferred) with 85,718 cells and 10,947 flops, 1.31 mm2 of cell
area, of which 41% is sequential.

Where the cells go, at four fingers: each finger is about 4,350 cells (its
13 by 14 bit multiplier about 1,170 and its history of weighted symbol values
264 flops), the regeneration about 14,700, and the combiner, pass control,
decision rings, fifo, context and code generator about 16,000 together. The
kit has no adder cell, so every adder bit costs several gates.

The partition therefore stays about three times over the plan's estimate and
over the locked ceiling of 34,000 cells. This is listed as open in
signoff/pending. The top's own logic mapped to 13,888 cells with clock gates
inferred, within its estimate of 13,000 by 7%.

Not tried yet: a shared multiplier pool in the combiner in place of one
multiplier per finger (about 7,000 cells fewer at four fingers, by estimate),
and narrower weights for the combining, which would change the
specification's arithmetic.
