Top timing at placement
=======================

The first placement of the top on the partition's views (commit e9ef0d2 RTL,
before repair, slow corner) missed setup by 5.79 ns::

   -5.79 ns   u_bist_ctrl/mem_expect -> u_bist_ctrl/error_q
   -3.91 ns   u_pass_seq/read_row -> u_pass_seq/chip_word_q (303 endpoints)
   -3.73 ns   u_pass_seq/rd_ptr_q -> u_pass_seq/sum_q
   -3.19 ns   u_bist_ctrl/state_q -> u_bank_w0_b2/u_sram_odd/u_mem B_MEN, B_WEN, B_ADDR

The strip is 8 mm long, and these paths crossed it in one cycle: the BIST
compare went from the far bank back to ``bist_ctrl``, the BIST controls went
unregistered to the far banks, and the bank select and regeneration sum in
``pass_seq`` hung on selects of very large fanout. Commit 46c555f registers
the BIST controls, expected value and compare result in each bank, makes
banks zero their read word unless selected (so the select is an OR), sums
the regeneration answers in two stages into a 12-entry fifo, and uses
one-hot selects in the merge, config bus and rank. That left the reset
recovery from the one core reset synchronizer to about 1,000 flops
(-0.96 ns); commit ff63e6d gives the sequencer, rank, merge and trunk
repeaters their own synchronizers.

Final placement (flow variant ``final``, commit ff63e6d, partition views of
the placed partition at commit 1db4d6d), read with ``scripts/placed_timing.tcl``::

   placed database
   wns max -2.39
   tns max -12.48
     -2.392     1 u_rank/phase_q -> u_rank/_3881_ (clock-gate enable)
     -0.818     2 u_cfg_bus/target_q -> u_reg_if/rdata_q
     -0.548     5 u_reg_if/access_addr -> u_reg_if/rdata_q
     -0.055     1 u_bist_ctrl/state_q -> u_rank/best_found_q
   after repair_timing in this session
   wns max 0.00
   tns max 0.00

What is left before repair are long nets driven by small cells that nothing
has sized yet (a ``nor2_1`` and an ``o21ai_1`` of 1.8 and 2.0 ns in rank's
enable). The flow's own ``repair_timing``, run on the placed database in that
script, resizes four cells and inserts three buffers and closes setup (slack
+0.013 ns). ORFS repairs timing only after the clock tree, so the top's
placement now ends with one setup repair and a second legalization in its
own hook (flow/sic_demod/placed_repair.tcl, commit after 98c0c3d). Rerun from
detailed placement, the flow's placed database reads::

   wns max 0.00
   tns max 0.00
   worst slack max 0.009

and the floorplan check still passes every item but the scan chains (all 384
read-register bits within 67.8 um of their pins).

========================= ============ ============ ========
run                       WNS (ns)     TNS (ns)     cells
========================= ============ ============ ========
e9ef0d2 RTL               -5.79        -842         17,643
46c555f RTL               -0.96        -325         n/a
ff63e6d RTL               -2.39        -12.5        17,562
ff63e6d, repair in flow    +0.009       0           17,562
========================= ============ ============ ========

The top places at 78% of the core including the SRAMs and partitions
(9,921,744 um2 of design area in a 7,978.6 x 1,615.3 um die). The placer's
routing estimate reports overflow in 58% of its tiles, most of them over the
SRAMs and partitions; global routing has not been run, so that estimate is
not yet checked. Hold, the clock tree and routing are not run.
