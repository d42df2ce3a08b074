Runs
====

Every run that decided something. WNS and TNS are at the slow corner
(1.08 V, 125 C) with 5% derates and, at placement, the placer's parasitic
estimate, before any timing repair unless the row says so (the last row
is the flow's placed database after the top's own setup repair at placement). Hold is at the
fast corner before the clock tree. Overflow is the global placer's routing
estimate (global routing has not been run). DRC has not been run (no GDS
yet). Area is the placed design area including the SRAMs.

========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ======================
run                       commit  level      stage     WNS ns   TNS ns   hold ns  overflow          DRC   area um2   record
========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ======================
first synthesis, F = 4    02a872a user_demod synthesis n/a      n/a      n/a      n/a               n/a   1,313,073  first_synthesis.rst
bench against the model   ae857a8 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        bench_writeback.rst
ECO trial                 e773cee user_demod synthesis n/a      n/a      n/a      n/a               n/a   n/a        eco_trial.rst
partition, 1,540 um       02a872a user_demod placement -5.34    -6,049   n/a      n/a               n/a   n/a        partition_timing.rst
partition, 1,960 um       0d30b3a user_demod placement -4.50    -458     -0.41    n/a               n/a   1,004,272  partition_timing.rst
partition, pipelined      1db4d6d user_demod placement +0.22    0        -0.39    7.06, 4.5% tiles  n/a   1,070,826  partition_timing.rst
top, first placement      e9ef0d2 sic_demod  placement -5.79    -842     +0.04    n/a               n/a   n/a        top_timing.rst
top, pipelined            46c555f sic_demod  placement -0.96    -325     n/a      n/a               n/a   n/a        top_timing.rst
top, local resets         ff63e6d sic_demod  placement -2.39    -12.5    n/a      1,715, 58% tiles  n/a   9,921,744  top_timing.rst
top, repair at placement  ff63e6d sic_demod  placement +0.009   0        n/a      1,715, 58% tiles  n/a   n/a        top_timing.rst
========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ======================

The supply fault of the first top placement is in top_supply.rst, and the
merge's round-robin that Yosys read differently from Verilator in
merge_cast.rst.
