Partition clock tree and scan
=============================

Flow variant ``base``, commit 6b45f2a and after. Scan insertion made every
flop but the reset synchronizer's first stage an sg13g2_sdfrbpq_1 (9,719
flops, four chains of 2,429 and 2,430) and grew the cell area from about
911,600 to 1,052,700 um^2. The outline is now sized with the scan flops,
2,079.6 x 1,043.3 um at 54.0% in the floorplan and 57.8% placed.

In the first tree, nine flops in ten sat behind one of 173 clock gates, and
the builder took each gate as a macro sink with the latency of its branch. To
match them it put a chain of 18 buffers in front of the free registers::

    Clock clk
       4.07 source latency u_combiner/final_count[1]$_DFFE_PN0P_/CLK ^
      -1.25 target latency u_regen/u_clock_gate/u_cell/CLK ^

Repeaters stood 100 um apart, so a 2 mm trunk took about 20 of them. Setup
repair after the tree stopped at -0.28 ns (slow, placer parasitics) and
hold at -0.71 ns on the lock-up latch behind ``scan_in[2]``, which the
repair does not buffer. The second tree moved every gate to the centre of
its registers, clustered gates only within 200 um and registers within
60 um, and spaced repeaters 250 um apart. The latch at the scan input was
dropped, since it only added a hold check at the pin.

The builder still gave 15 small gated clocks one root buffer for up to 32
sinks, above the kit's fanout limit of 8 (``report_check_types
-max_fanout``)::

    clkbuf_0_u_regen/_08305_/X                8     32    -24 (VIOLATED)

``flow/common/clock_fanout.tcl`` now splits each such buffer after the tree
(34 buffers added).

=============================  ==========  ==========  =========  ============
Tree                           latency ns  setup ns    hold ns    hold buffers
=============================  ==========  ==========  =========  ============
First, 100 um repeaters        4.07        -0.28       -0.71      1,286
Second, gates at their sinks   3.06        +0.05       met        842
Second, at global route        n/a         -0.03       see below  n/a
=============================  ==========  ==========  =========  ============

Latency is the largest register arrival at the slow corner; setup is the WNS
at the slow corner after the repair that follows the tree (placer
parasitics), and at global route with its parasitics. Global routing had no
overflow (Metal2 69%, Metal3 55% of capacity).
