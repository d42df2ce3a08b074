Testbench against the model: the lost write-back
================================================

The first complete run of the testbench (commit ae3c557) compared every
decoder word of the twelve cases with the model. Word counts per tag, the
port assertions and all but three register reads agreed, and every run
failed on soft values::

   CHECK words compared 21776 (symbols 0), mismatched 10560, dropped after a reset or BIST 0
   BENCH FAIL

In the workload all of window 0 matched and window 1 did not. The broadcast
chips of pass 2 were off by exactly the regeneration sum of pass 1, so the
write-back of pass 1 had not reached the residual SRAMs. ``pass_seq`` let a
write-back through only while the row being filled differed from the row
under passes. That setting keeps its value after a fill ends, so after a
burst fill, and in the workload's last window, every write-back was dropped.
The condition was removed (the stop already empties the read pipeline in the
strobe's cycle). The same read of ``pass_seq`` showed that ``CTRL.ENABLE``
paused passes between them instead of being taken when a window completes,
as the specification says; that was fixed too (commit ae857a8).

============== =================== ======
run            before              after
============== =================== ======
workload       10,560 of 21,776    pass
delay_step     6,466 of 8,300      pass
first_window   1,472 of 3,532      pass
backpressure   3,547 of 5,131      pass
core_reset     7,050 of 10,178     pass
reg_reset      1,477 of 2,628      pass
regen_snapshot 8,798 of 10,734     pass
disabled       4,599 of 6,070      pass
strobe_stop    10,314 words        pass
bist           3,628 of 6,001      pass
reg. hazards   9,460 of 11,088     pass
new_user       2,435 of 4,584      pass
============== =================== ======

After the fix, ``signoff run --only lock,design,bench`` passes at both levels
(30 s for the twelve runs), with ``bench_pass_cycles`` = 1,796 and
``bench_window_cycles`` = 43,325. Coverage at the top reached 97.8% of lines
and 96.6% of branches. The ``CTRL.ENABLE`` rule has no case of its own among
the twelve runs; two scratch cases showed the old and new behaviour and were
not kept.
