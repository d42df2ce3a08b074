Partition timing at placement
=============================

The first placement of the partition at three fingers (commit 02a872a RTL,
1,540 um wide, before any repair) missed setup at the slow corner by 5.3 ns.
Grouped by start and end register, the failing paths were::

   -5.771   58 g_finger.u_finger/supp_tap_q -> u_combiner/tree_first
   -4.592   29 g_finger.u_finger/fund_tap_q -> u_combiner/tree_first
   -4.000  162 u_pass_ctrl/fund_enable -> g_finger.u_finger/product_q
   -2.279  159 g_finger.u_finger/final_step -> g_finger.u_finger/fund_history
   -1.753   22 u_combiner/supp_symbol -> u_combiner/sum_value
   -1.494   11 u_pass_ctrl/delay -> u_combiner/supp_erasures
   -0.938    1 scan_en -> u_combiner/_6654_/SCE

Two causes. The RTL put an 11-way operand select and the 13 by 14 bit
multiplier in one cycle in each finger, read every finger's history through
a tap select straight into a six-input adder tree in the combiner, and
computed the erasures owed from the delay and offsets in one cycle. And the
flow timed ``scan_en`` and the partition's ``rst_n`` as functional data with a
4.662 ns input budget, although ``scan_en`` is a static test control in the
functional mode and ``rst_n`` is released again inside the partition.

Fixes (commits 0d30b3a and 1db4d6d): operand registers and registered half
products in the multiplier, a registered tree input and one bit of growth per
level in the combiner, the erasures owed a cycle after the load, registered
offset extremes and a one-hot user select in pass control; ``rst_n`` bounded
at 8.0 ns as an asynchronous input, ``scan_mode`` held by case analysis in the
flow as in sign-off, and a flow-only multicycle on ``scan_en`` with its
reason. The partition was widened to 1,960 um for the 5:1 strip at the same
time.

========================= ============ ============ =========
run                       WNS (ns)     TNS (ns)     cells
========================= ============ ============ =========
02a872a RTL, 1,540 um     -5.34        -6,049       59,598
0d30b3a RTL, 1,960 um     -4.50        -458         60,375
1db4d6d RTL, 1,960 um     +0.22        0            60,809
========================= ============ ============ =========

The last run (flow variant ``final``, commit 1db4d6d RTL) places at 55% with
the SRAM, 1,026,811 um2 of design area in a 1,944.5 x 960.1 um core, and its
global placement estimates a routing overflow of 7.06 in 4.51% of the tiles.
Hold at the fast corner is -0.39 ns on 30 endpoints before the clock tree and
hold repair, which come later. The workload's pass grew from 1,796 to 1,806
cycles. Routing and extracted timing are not run.
