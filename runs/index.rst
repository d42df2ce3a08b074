Runs
====

Every run that decided something. WNS and TNS are at the slow corner
(1.08 V, 125 C) with 5% derates. At placement they use the placer's
parasitic estimate, before any timing repair unless the row says so; after
the clock tree they are the flow's figures after its repair; for routed
databases they are the sign-off run's, with its own extraction. Hold is at
the fast corner. Overflow is the placer's routing estimate before global
routing was run, and the global router's afterwards. Area is the design
area including the SRAMs.

========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ==========================
run                       commit  level      stage     WNS ns   TNS ns   hold ns  overflow          DRC   area um2   record
========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ==========================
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
partition, scan, tree 1   6b45f2a user_demod CTS       -0.28    n/a      -0.71    n/a               n/a   1,349,373  partition_clock_tree.rst
partition, tree 2         567fb80 user_demod CTS       +0.05    0        met      n/a               n/a   n/a        partition_clock_tree.rst
partition, global route   567fb80 user_demod GRT       -0.03    n/a      n/a      none              n/a   n/a        partition_clock_tree.rst
partition, routed         e1b4123 user_demod sign-off  -0.387   n/a      -0.061   none              n/a   1,376,985  partition_signoff.rst
partition, ECO            e9e709e user_demod sign-off  -0.675   -4.02    met      none              n/a   n/a        partition_signoff.rst
top, own trunk            567fb80 sic_demod  CTS       n/a      n/a      -3.93    n/a               n/a   n/a        top_clock_tree.rst
top, builder's tree       567fb80 sic_demod  CTS       -2.49    n/a      -1.16    n/a               n/a   n/a        top_clock_tree.rst
top, 120 um channel       567fb80 sic_demod  GRT       n/a      n/a      n/a      not converged     n/a   n/a        top_routing.rst
top, 160 um channel       29c6a15 sic_demod  GRT       n/a      n/a      n/a      10,567 (5 it.)    n/a   n/a        top_routing.rst
top, rows, west pins      9a3e465 sic_demod  GRT       n/a      n/a      n/a      1,136 (25 it.)    n/a   n/a        top_routing.rst
partition, rebuilt        123151d user_demod sign-off  -0.197   -0.93    -0.027   none              n/a   n/a        partition_signoff.rst
partition, ECO, rebuilt   123151d user_demod sign-off  -0.372   -1.27    +0.041   none              n/a   n/a        partition_signoff.rst
top, views before tree    123151d sic_demod  CTS       -5.75    -873.1   -8.14    n/a               n/a   n/a        top_clock_tree.rst
top, views after tree     96a1d3c sic_demod  CTS       -0.166   -0.2     met      n/a               n/a   n/a        top_clock_tree.rst
top, clocks at min rules  9e613c6 sic_demod  GRT       -9.08    -158.9   -2.22    54 tiles          n/a   n/a        top_routing.rst
top, drop gaps closed     9e613c6 sic_demod  GRT       -5.27    -2,117   -1.13    111 tiles         n/a   n/a        top_routing.rst
top, 15 detailed rounds   9e613c6 sic_demod  DRT       n/a      n/a      n/a      n/a               361   n/a        top_routing.rst
top, 5 detailed rounds    2bb139b sic_demod  DRT       n/a      n/a      n/a      n/a               2,187 n/a        top_routing.rst
top, keep-out under row 1 c649b75 sic_demod  GRT       -13.20   -1,750.5 -1.49    421 tiles         n/a   n/a        top_routing.rst
partition, full run again 9eb77df user_demod sign-off  -0.197   -0.93    -0.027   none              0     n/a        partition_signoff.rst
top, first sign-off       19d0a3a sic_demod  sign-off  -11.575  -650     -0.474   n/a               n/a   n/a        top_signoff.rst
top, 9 more rounds        6487cee sic_demod  DRT       n/a      n/a      n/a      n/a               1,245 n/a        top_signoff.rst
top, 21 more rounds       afd5725 sic_demod  DRT       n/a      n/a      n/a      n/a               278   n/a        top_signoff.rst
top, ECO, stopped         6487cee sic_demod  DRT       n/a      n/a      n/a      n/a               n/a   n/a        top_signoff.rst
partition, ECO 2, stopped afd5725 user_demod DRT       n/a      n/a      n/a      n/a               n/a   n/a        partition_signoff.rst
top, sign-off of drt      efca5f3 sic_demod  sign-off  -11.491  -648.5   -0.479   n/a               n/a   n/a        top_signoff.rst
top, 240 um channel       6c1c58a sic_demod  GRT       -6.18    -12.34   -0.13    none              n/a   n/a        top_routing.rst
top, 240 um, routed       6c1c58a sic_demod  DRT       n/a      n/a      n/a      n/a               0     n/a        top_routing.rst
top, sign-off of wide0    0121a6d sic_demod  sign-off  -6.195   -488.2   -0.122   n/a               n/a   n/a        top_signoff.rst
top, ECO on wide0         82d76ae sic_demod  sign-off  -10.278  -806.7   -0.380   n/a               n/a   n/a        top_signoff.rst
top, full run of wide0    b0d7f33 sic_demod  sign-off  -6.195   -488.2   -0.122   n/a               4,096 15,773,500 top_signoff.rst
partition, ECO 3          be8f5e1 user_demod sign-off  -0.454   -1.37    +0.072   none              n/a   n/a        partition_signoff.rst
partition, ECO 4          d876eda user_demod sign-off  +0.116   0        +0.080   none              n/a   n/a        partition_signoff.rst
top, IR of wide0's rails  d324a8c sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        top_ir_rails.rst
top, one SRAM row         b7cbd06 sic_demod  GRT       +0.26    0        -0.13    none              n/a   11,279,231 top_floorplan.rst
weight ECO, base, flow    36eaef8 user_demod routed    -0.52    -0.80    n/a      none              0     n/a        eco_weight.rst
partition, new machine    75f7478 user_demod sign-off  -0.20    n/a      -0.03    none              n/a   n/a        partition_signoff.rst
top, antenna at GRT       75f7478 sic_demod  sign-off  -1.350   -29.07   -0.157   none              0     n/a        top_floorplan.rst
top, make signoff, eco5   75f7478 sic_demod  DRT       -1.522   -26.19   -0.329   none              0     n/a        top_floorplan.rst
top, ECO on ant (antE)    3692781 sic_demod  sign-off  -3.330   -210.1   +0.002   n/a               0     n/a        top_floorplan.rst
bench, coverage, mutants  75f7478 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        ../doc/own_sims.rst
top, repeaters (rep), GRT 823aafa sic_demod  GRT       +0.05    0        +0.11    none              n/a   11,530,670 top_floorplan.rst
top, repeaters (rep)      823aafa sic_demod  sign-off  -0.909   -70.61   -0.157   none              0     n/a        top_floorplan.rst
top, eco5, clock buffers  99ab0aa sic_demod  GRT       -2.07    -12.91   -0.02    none              n/a   n/a        top_floorplan.rst
top, eco5, trees, bands   0a49ab5 sic_demod  GRT       -0.28    -0.69    +0.19    none              n/a   n/a        top_floorplan.rst
partition, new machine 2  8d1824c user_demod ECO       n/a      n/a      n/a      none              n/a   n/a        partition_signoff.rst
partition full run, eco5  0a49ab5 user_demod sign-off  met      0        met      none              n/a   n/a        partition_signoff.rst
partition gatesim, eco5   5493676 user_demod netlist   n/a      n/a      n/a      n/a               n/a   n/a        partition_signoff.rst
top, rep, hold 0.3 at CTS 823aafa sic_demod  GRT       -0.51    -2.28    +0.21    none              n/a   n/a        top_floorplan.rst
weight ECO on eco5, run 1 8d1824c user_demod sign-off  +0.077   0        +0.068   none              n/a   n/a        eco_weight.rst
weight ECO, repair stops  5265f51 user_demod ECO       n/a      n/a      n/a      n/a               n/a   n/a        eco_weight.rst
weight ECO on eco5        6294de6 user_demod sign-off  +0.061   0        +0.068   none              n/a   n/a        eco_weight.rst
partition full run, eco5  0b5bb43 user_demod sign-off  +0.118   0        +0.070   none              0     2,169,600  partition_signoff.rst
weight ECO, slew buffers  493a2bd user_demod sign-off  +0.008   0        +0.068   none              n/a   n/a        eco_weight.rst
weight ECO, bench, mutant ac05235 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        eco_weight.rst
partition, new machine 3  cead094 user_demod ECO       n/a      n/a      n/a      none              n/a   n/a        partition_signoff.rst
top, eco5 again, GRT      73f26d4 sic_demod  GRT       -0.29    -0.46    -0.04    none              n/a   n/a        top_floorplan.rst
top, eco5 again, routed   52528b4 sic_demod  sign-off  -1.198   -12.34   -0.049   none              1     n/a        top_floorplan.rst
partition full run again  73f26d4 user_demod sign-off  +0.118   0        +0.070   none              0     2,169,600  partition_signoff.rst
weight ECO full run       73f26d4 user_demod sign-off  +0.008   0        +0.068   none              0     n/a        eco_weight.rst
weight ECO full run, PASS 82afbc6 user_demod sign-off  +0.008   0        +0.068   none              0     2,169,600  eco_weight.rst
top ECO round 1 (teco)    82afbc6 sic_demod  sign-off  -0.571   -2.10    +0.051   none              n/a   n/a        top_signoff.rst
top ECO round 2 (teco2)   52f40dd sic_demod  sign-off  -0.361   -0.48    +0.055   none              n/a   n/a        top_signoff.rst
top ECO round 3 (teco3)   8f77ebe sic_demod  sign-off  +0.040   0        +0.055   none              n/a   n/a        top_signoff.rst
top ECO round 4 (teco4)   35fbbb3 sic_demod  sign-off  +0.157   0        +0.052   none              n/a   n/a        top_signoff.rst
top final, own checks     cf8a869 both       flat      +0.004   0        +0.052   none              n/a   n/a        top_signoff.rst
top full run, teco5       cf8a869 sic_demod  sign-off  +0.157   0        +0.052   none              0     14,302,700 top_signoff.rst
top on weco, full run     8770b12 sic_demod  sign-off  +0.157   0        +0.052   none              0     14,302,700 top_signoff.rst
fixed SDC, both tops      b9d0227 sic_demod  sign-off  +0.157   0        +0.052   none              n/a   n/a        top_signoff.rst
strict antenna, teco5     cf8a869 sic_demod  GDS       n/a      n/a      n/a      n/a               0     n/a        top_signoff.rst
own faults, three runs    cf8a869 both       checks    n/a      n/a      n/a      n/a               n/a   n/a        top_signoff.rst
top full run, teco5, PASS c9de5f5 sic_demod  sign-off  +0.157   0        +0.052   none              0     14,302,700 top_signoff.rst
budget listing, teco5     c9de5f5 both       flat      n/a      n/a      n/a      n/a               n/a   n/a        top_signoff.rst
own faults, all cases     f0f6907 both       checks    n/a      n/a      n/a      n/a               n/a   n/a        top_signoff.rst
top ECO round 5 (teco6)   f0f6907 sic_demod  sign-off  +0.140   0        +0.052   none              n/a   n/a        top_signoff.rst
top full run, teco6, PASS 7ff4d35 sic_demod  sign-off  +0.140   0        +0.052   none              0     14,302,700 top_signoff.rst
own checks, teco6         7ff4d35 both       flat      +0.003   0        +0.052   none              n/a   n/a        top_signoff.rst
top on weco, teco6, OPEN  7ff4d35 sic_demod  sign-off  +0.140   0        +0.052   none              0     14,302,700 top_signoff.rst
own checks, weight        7ff4d35 both       flat      +0.002   0        +0.052   none              n/a   n/a        top_signoff.rst
strict antenna, teco6     7ff4d35 sic_demod  GDS       n/a      n/a      n/a      n/a               8     n/a        top_signoff.rst
top ECO round 6 (teco7)   2e079a7 sic_demod  sign-off  +0.140   0        +0.052   none              n/a   n/a        top_signoff.rst
top full run, teco7, PASS 7cfead5 sic_demod  sign-off  +0.140   0        +0.052   none              0     14,302,700 top_signoff.rst
top on weco, teco7, OPEN  7cfead5 sic_demod  sign-off  +0.140   0        +0.052   none              0     14,302,700 top_signoff.rst
own checks, teco7, both   7cfead5 both       flat      +0.002   0        +0.052   none              0     n/a        top_signoff.rst
release run, eco5, PASS   6b55fdb user_demod sign-off  +0.118   0        +0.070   none              0     2,169,605  release.rst
release run, weco, PASS   6b55fdb user_demod sign-off  +0.008   0        +0.068   none              0     2,169,605  release.rst
release run, top, stopped 6b55fdb sic_demod  ECO chain n/a      n/a      n/a      n/a               n/a   n/a        release.rst
partition alone, stopped  c394158 user_demod ECO       n/a      n/a      n/a      n/a               n/a   n/a        release.rst
RTL checks, four-state    c394158 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        release.rst
bench, faults mended      248e55d both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
mutants, mended RTL       99d8553 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        ../doc/own_sims.rst
SRAM pins check, fault    99d8553 both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        ../doc/own_sims.rst
fe_in count, proof        d289fd1 sic_demod  RTL       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
top mutants, fe_in count  d289fd1 sic_demod  RTL       n/a      n/a      n/a      n/a               n/a   n/a        ../doc/own_sims.rst
partition, mended, base   ee15c38 user_demod ECO       -1.00    n/a      -0.04    none              n/a   n/a        mended_rtl.rst
partition, mended, eco5   5659899 user_demod sign-off  +0.036   0        +0.047   none              0     2,185,327  mended_rtl.rst
weight ECO, run 1 stops   5659899 user_demod ECO       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
top, mended RTL, stopped  875412f sic_demod  GRT       -1.54    -82.0    n/a      n/a               n/a   n/a        mended_rtl.rst
weight ECO, mended, weco  6c64755 user_demod sign-off  +0.035   0        +0.048   none              0     2,185,327  mended_rtl.rst
top, mended RTL, base     d289fd1 sic_demod  routed    -3.16    -38.25   n/a      none              n/a   n/a        mended_rtl.rst
top, mended, base timing  d289fd1 sic_demod  sign-off  -3.861   -145.4   -0.118   none              n/a   n/a        mended_rtl.rst
lost window, bench        46a1120 sic_demod  RTL       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
top mutants, 46a1120      46a1120 sic_demod  RTL       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
trial rounds, d289fd1     92828a1 sic_demod  sign-off  -2.339   n/a      +0.035   none              n/a   n/a        mended_rtl.rst
top, third run, base      1f6ba9a sic_demod  sign-off  -2.645   -363.4   -0.064   none              n/a   n/a        mended_rtl.rst
top, meco1                1f6ba9a sic_demod  sign-off  -0.684   -5.02    +0.058   none              n/a   n/a        mended_rtl.rst
top, meco2                1f6ba9a sic_demod  sign-off  -0.160   -0.53    +0.051   none              n/a   n/a        mended_rtl.rst
top, meco3                2b09bd1 sic_demod  sign-off  -0.046   -0.10    n/a      none              n/a   n/a        mended_rtl.rst
top, meco4                7ea167e sic_demod  sign-off  -0.001   -0.001   +0.052   none              n/a   n/a        mended_rtl.rst
trial, registers pulled   92828a1 sic_demod  sign-off  -4.078   n/a      +0.042   none              n/a   n/a        mended_rtl.rst
trial, second rounds      92828a1 sic_demod  sign-off  -3.717   n/a      +0.053   none              n/a   n/a        mended_rtl.rst
own checks, meco4         7ea167e both       flat      -0.001   -0.001   +0.177   none              n/a   n/a        mended_rtl.rst
strict antenna, meco2     7ea167e sic_demod  GDS       n/a      n/a      n/a      n/a               82    n/a        mended_rtl.rst
four-state, mended RTL    7ea167e both       RTL       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
top on weco, frozen       7ea167e sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
partition sign-off again  2b09bd1 user_demod sign-off  +0.036   0        +0.047   none              0     n/a        mended_rtl.rst
strict antenna, meco4     0e13a23 sic_demod  GDS       n/a      n/a      n/a      n/a               82    n/a        mended_rtl.rst
top, meco5                cfc8eb5 sic_demod  sign-off  +0.018   0        +0.053   none              n/a   n/a        mended_rtl.rst
top, meco6, stopped       2a927d2 sic_demod  sign-off  n/a      n/a      n/a      none              n/a   n/a        mended_rtl.rst
strict antenna, meco5     51e90b1 sic_demod  GDS       n/a      n/a      n/a      n/a               74    n/a        mended_rtl.rst
strict antenna, meco6     2a927d2 sic_demod  GDS       n/a      n/a      n/a      n/a               28    n/a        mended_rtl.rst
own checks, meco5         51e90b1 both       flat      met      0        met      none              n/a   n/a        mended_rtl.rst
top, full run, killed     51e90b1 sic_demod  sign-off  +0.018   0        +0.053   none              n/a   n/a        mended_rtl.rst
budget list, meco4        0e13a23 sic_demod  sign-off  n/a      n/a      -0.055   n/a               n/a   n/a        mended_rtl.rst
hand-off sets, meco5      966771c both       sign-off  n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
own checks, wrong inputs  a1d26af both       n/a       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
strict antenna, meco7     966771c sic_demod  GDS       n/a      n/a      n/a      n/a               n/a   n/a        mended_rtl.rst
top, full run, meco5      48ccfbe sic_demod  sign-off  +0.018   0        +0.053   none              0     14,302,748 mended_rtl.rst
top on weco, first run    51e90b1 sic_demod  sign-off  +0.018   0        +0.053   none              0     14,302,748 mended_rtl.rst
partition ECO run again   48ccfbe user_demod sign-off  +0.035   0        +0.048   none              0     n/a        mended_rtl.rst
top on weco, second run   48ccfbe sic_demod  sign-off  +0.018   0        +0.053   none              n/a   n/a        mended_rtl.rst
top on weco, third run    a1d26af sic_demod  sign-off  +0.018   0        +0.053   none              0     14,302,748 mended_rtl.rst
trial round meco7         966771c sic_demod  sign-off  +0.017   0        +0.052   none              n/a   n/a        mended_rtl.rst
partition, new outline    320d3e2 user_demod floorplan n/a      n/a      n/a      n/a               n/a   1,176,126  relayout.rst
partition, new, base      320d3e2 user_demod sign-off  -0.64    n/a      -0.03    none              n/a   n/a        relayout.rst
partition, new, eco5      2892bf0 user_demod sign-off  +0.124   0        +0.072   none              0     n/a        relayout.rst
weight ECO, new, first    2892bf0 user_demod sign-off  met      0        met      none              n/a   n/a        relayout.rst
top, new base, GRT        d2c422c sic_demod  GRT       -1.40    -29.04   n/a      none              n/a   n/a        relayout.rst
top, new base             8ed785a sic_demod  sign-off  -2.789   -167.5   -0.006   none              n/a   n/a        relayout.rst
strict antenna, new base  2892bf0 sic_demod  GDS       n/a      n/a      n/a      n/a               0     n/a        relayout.rst
top ECO round neco1       2892bf0 sic_demod  sign-off  -0.929   -18.2    +0.022   none              n/a   n/a        relayout.rst
top ECO round neco2       0f3b3ab sic_demod  sign-off  -1.036   -17.91   +0.022   none              n/a   n/a        relayout.rst
top ECO round neco3       8d5d8fa sic_demod  sign-off  -0.764   -16.73   +0.022   none              n/a   n/a        relayout.rst
weight ECO, new, third    8d5d8fa user_demod DRT       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
four-state, new RTL       320d3e2 both       netlist   n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
outline check, new        8ed785a both       placement n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
frozen retry, meco5       320d3e2 sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
strict antenna, no report d2c422c sic_demod  GDS       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
neco1, two failed starts  8aa402f sic_demod  ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
budget list, neco1        2892bf0 both       sign-off  n/a      n/a      -0.050   n/a               n/a   n/a        relayout.rst
budget list, neco2        0f3b3ab both       sign-off  n/a      n/a      -0.050   n/a               n/a   n/a        relayout.rst
budget list, neco3        8d5d8fa both       sign-off  n/a      n/a      -0.057   n/a               n/a   n/a        relayout.rst
weight ECO, new, second   5a26c73 user_demod DRT       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
register move trial       1684e92 sic_demod  ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
strict script, rel. path  cab9dc3 sic_demod  GDS       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
partition, rebuilt, eco5  a63ed35 user_demod sign-off  +0.124   0        +0.072   none              0     n/a        relayout.rst
top, box 0.25, placement  b5854ac sic_demod  placement -0.03    -0.03    n/a      n/a               n/a   n/a        relayout.rst
top, box 0.25, GRT        b5854ac sic_demod  GRT       -15.03   -8,313   n/a      1,198             n/a   n/a        relayout.rst
top, box, incremental     a63ed35 sic_demod  placement n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
top, box, regions held    a63ed35 sic_demod  placement n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
top, box held, placement  a63ed35 sic_demod  placement 0.00     0        n/a      n/a               n/a   n/a        relayout.rst
top, box held, GRT        a63ed35 sic_demod  GRT       -1.272   -29.0    n/a      none              n/a   n/a        relayout.rst
top, box, base            8b1ccba sic_demod  sign-off  -4.366   -658.8   -0.161   none              n/a   n/a        relayout.rst
weight ECO, wrapped       a63ed35 user_demod ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
weight ECO, no removal    8b1ccba user_demod ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
top, box, neco1           8b1ccba sic_demod  sign-off  -1.907   -36.51   +0.051   none              n/a   n/a        relayout.rst
frozen retry, neco1       8b1ccba sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
budgets, neco1            8b1ccba both       sign-off  n/a      n/a      -0.348   n/a               n/a   n/a        relayout.rst
weight ECO, sign-off      8b1ccba user_demod sign-off  +0.042   0        +0.074   none              0     n/a        relayout.rst
weight ECO, size/equiv    8b1ccba user_demod synthesis n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
weight ECO, gatesim       8b1ccba user_demod sign-off  n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
partition, third build    a631c45 user_demod sign-off  +0.124   0        +0.072   none              0     n/a        relayout.rst
top, box, neco2           b30dadc sic_demod  ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
top, box, neco3           b30dadc sic_demod  sign-off  -1.3046  -22.68   +0.050   none              n/a   n/a        relayout.rst
top on weco, neco3        b30dadc sic_demod  sign-off  -1.3046  -22.68   +0.050   none              n/a   n/a        relayout.rst
budgets, neco3            b30dadc both       sign-off  n/a      n/a      -0.348   n/a               n/a   n/a        relayout.rst
weight ECO, one run       a631c45 user_demod sign-off  +0.042   0        +0.074   none              0     n/a        relayout.rst
top, base and neco1, 3rd  a631c45 sic_demod  ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
neco2 without chain step  a631c45 sic_demod  ECO       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
rank columns held, order  7ad4420 sic_demod  placement n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
rank columns held, even   7ad4420 sic_demod  placement n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
rank block 0.72, place    54e9b29 sic_demod  placement +0.125   0        n/a      n/a               n/a   n/a        relayout.rst
rank block 0.72, GRT      54e9b29 sic_demod  GRT       n/a      n/a      n/a      110               n/a   n/a        relayout.rst
rank columns, placement   2313025 sic_demod  placement +0.28    0        n/a      n/a               n/a   n/a        relayout.rst
rank columns, GRT         2313025 sic_demod  GRT       +0.099   0        n/a      none              n/a   n/a        relayout.rst
rank columns, base        2313025 sic_demod  sign-off  -1.2142  -999.5   -0.166   none              n/a   n/a        relayout.rst
gated clock trial, base   aee44ba sic_demod  ECO       -0.96    -17.95   n/a      n/a               n/a   n/a        relayout.rst
rank columns, neco1       aee44ba sic_demod  sign-off  +0.0648  0        +0.0486  none              n/a   n/a        relayout.rst
budgets, neco1, 4th       aee44ba both       sign-off  n/a      n/a      -0.261   n/a               n/a   n/a        relayout.rst
rank columns, nclk        1b704e9 sic_demod  sign-off  +0.0693  0        +0.0486  none              n/a   n/a        relayout.rst
rank columns, neco2       1b704e9 sic_demod  sign-off  +0.1559  0        +0.0589  none              n/a   n/a        relayout.rst
top on weco, neco2        086f33f sic_demod  sign-off  +0.1561  0        +0.0589  none              n/a   n/a        relayout.rst
budgets, neco2            086f33f both       sign-off  n/a      n/a      +0.031   n/a               n/a   n/a        relayout.rst
strict antenna, neco3     b30dadc sic_demod  GDS       n/a      n/a      n/a      n/a               0     n/a        relayout.rst
top, full run, neco2      086f33f sic_demod  sign-off  +0.1559  0        +0.0589  none              0     14,302,748 relayout.rst
top on weco, full, neco2  90c4738 sic_demod  sign-off  +0.1561  0        +0.0589  none              0     14,302,748 relayout.rst
budgets, weco, neco2      086f33f both       sign-off  n/a      n/a      +0.030   n/a               n/a   n/a        relayout.rst
own checks, neco2         90c4738 both       flat      +0.055   0        +0.049   none              n/a   n/a        relayout.rst
strict antenna, neco2     1b704e9 sic_demod  GDS       n/a      n/a      n/a      n/a               8     n/a        relayout.rst
strict antenna, weco2     086f33f sic_demod  GDS       n/a      n/a      n/a      n/a               8     n/a        relayout.rst
top, full run, neco3      3beea27 sic_demod  sign-off  +0.1559  0        +0.0589  none              0     14,302,748 relayout.rst
budgets, neco3            3beea27 both       sign-off  n/a      n/a      +0.031   n/a               n/a   n/a        relayout.rst
strict antenna, neco3 1st d0ff14b sic_demod  GDS       n/a      n/a      n/a      n/a               8     n/a        relayout.rst
top, full run, neco3 2nd  076f62f sic_demod  sign-off  +0.1559  0        +0.0555  none              0     14,302,748 relayout.rst
strict antenna, neco3 2nd 076f62f sic_demod  GDS       n/a      n/a      n/a      n/a               0     n/a        relayout.rst
budgets, neco3 2nd        076f62f both       sign-off  n/a      n/a      +0.030   n/a               n/a   n/a        relayout.rst
own checks, neco3 2nd     076f62f both       flat      +0.055   0        +0.049   none              n/a   n/a        relayout.rst
top on weco, full, neco3  076f62f sic_demod  sign-off  +0.1561  0        +0.0555  none              0     14,302,748 relayout.rst
own checks, neco3 1st     d0ff14b both       flat      +0.055   0        +0.049   none              n/a   n/a        relayout.rst
weco full, neco3 1st      d0ff14b sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
weco no-DRC run, neco2    90c4738 sic_demod  sign-off  n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
faults, hand-off, neco3   918cb88 both       n/a       n/a      n/a      n/a      n/a               n/a   n/a        relayout.rst
========================= ======= ========== ========= ======== ======== ======== ================= ===== ========== ==========================

Of the relayout's rows (relayout.rst): the four-state and outline rows are
the own checks passing on the new layouts; the frozen retry stopped as its
``tool:`` row says; the strict deck's first run wrote no report and failed;
the first two starts of ``neco1`` stopped on GRT-0703 in the chain step;
the budget lists were refused on an output setup miss of 0.003 ns (the
hold column gives the worst budget margin); the weight ECO's second and
third builds stopped (FLW-0973, then a Tcl error in the antenna round);
the register move trial was not committed; the strict script's last row is
its wrong input failing as expected with a relative output folder. Of the
rows of the chip path's box: the box at a share of 0.25 overflowed at
global route and was stopped; the incremental placer changed nothing and
the placer with every region held stopped on GPL-0305; the wrapped weight
ECO build found the unwired net's cause and was stopped after its antenna
round; the frozen retry stopped as its ``tool:`` row says; the budget row's
hold column gives the worst budget margin of ``make check-budgets`` on
``neco1``; the weight ECO's sign-off failed size, equivalence and gate
simulation on its missing synthesized netlist, and its size and
equivalence passed in their own run after ``make eco-synth``, and its gate
simulation in another (24 of 24). The strict deck on ``neco1`` had not
ended at the last commit and has no row. Of the third build's rows: the
partition's sign-off passed with the same figures; ``neco2`` has only its
round's own estimate (-1.289 ns), since its sign-off extraction fed
``neco3`` and its slack was not run; the top on ``weco`` is ``neco3``'s
database on the changed partition's views, whose frozen item stopped as
its ``tool:`` row says; the budget row's hold column gives the worst
budget margin of ``make check-budgets`` on ``neco3``; the base and ``neco1``
of the third build repeated the earlier counts and had no sign-off slack run
of their own; ``neco2`` without the chain step (a631c45's rule) was stopped
at 15:06 UTC once ``neco1``'s worst path showed the second run of 28
buffers, and started again with the step. The strict deck on ``neco3`` was
running at the last commit and has no row.

Of the fourth build's rows (the rank in columns, relayout.rst): the two
trials with the lanes held through the placement around the chip path's
box did not converge and were stopped; the block at 0.72 stopped in global
routing (GRT-0232, 110 overflowed tiles); the gated clock trial is a
session on the base with a step that no round kept (its WNS and TNS are
that session's, on the sign-off extraction); ``nclk`` is the clock
repeaters' variant between ``neco1`` and ``neco2``; the budget rows' hold
column gives the worst budget margin of ``make check-budgets``; the strict
deck on the third build's ``neco3`` ended after that session's last
commit and passed. The full runs of the top before and after the late change
on ``neco2`` and of the top on ``neco3``: the DRC column gives the DRC
item's markers (0) and the area the die; the top on ``weco`` ended OPEN on
its frozen item only. The strict deck's rows give the markers over the
allowance (8, one gate inside ``u_demod1``): ``neco3`` as first built
(3beea27's rule) missed that gate's pin, and ``neco3`` built again
(076f62f's rule) passes with 0 markers, before and after the late change.
The full run of the top after the late change on the first ``neco3`` and
the run without DRC on ``neco2`` were stopped before their verdicts, the
first when ``neco3`` was built again, the second when the full run with
DRC replaced it; the own checks on the first ``neco3`` passed.

The first sign-off run of the weight ECO on the new ``eco5`` (relayout.rst)
failed parasitics, routing and LVS on one net left without a wire, and was
stopped at 19:18 with its timing met; the ECO was built again.

The top on ``weco``'s first run failed only its levels item, and its second
its drc, lvs and levels items (mended_rtl.rst); the third is OPEN on the
frozen ``tool:`` row alone. The row "top, meco6, stopped" is the full run
stopped after its electrical item failed. "top, full run, killed" is the
first full run of ``meco5``, which the out-of-memory killer stopped after
24 groups had passed (its slack and hold figures shown); "strict antenna,
meco7" was stopped after 37 minutes to spare memory and has no result;
"budget list, meco4" is the first ``make budget-hold-list`` on ``meco4``,
which stopped on the input ``u_demod1/sym_ready`` (hold shown) before the
generator took inputs.

The row "top, mended RTL, base" gives the flow's final report of the routed
base; the row after it gives the sign-off command's timing of the same
database (``--only parasitics,slack,clocks,electrical``).

The top's full run on ``teco5`` failed only its exceptions item and the
run of the top on ``weco`` failed frozen and exceptions (top_signoff.rst);
the DRC column there counts the sign-off drc item's markers. The strict
antenna row counts markers over the allowed ratio (18 below it).

The partition's full run on ``eco5`` at 0a49ab5 passed slack, electrical,
LVS and 20 other groups and was stopped before mutants, gatesim and drc, so
its slack shows as met with no figure recorded. The weight ECO's row
"repair stops" stands for the runs at 5265f51 and 5c82111, which stopped in
repair_design (RSZ-3006) and in legalization (DPL-0033). The top on ``eco5``
at 0a49ab5 was still in its antenna rounds after detailed routing when the
session ended, and has no routed figure.

The DRC count of the full run of ``wide0`` is the kit's main rules only, and
all 4,096 markers lie inside the kit's context SRAM in the partitions
(top_signoff.rst).

The supply fault of the first top placement is in top_supply.rst, the rails
that the top's grid left without via stacks along the macro keep-outs in
top_ir_rails.rst, and the
merge's round-robin that Yosys read differently from Verilator in
merge_cast.rst.

Commits c75fdc2, ba61cd6, 5188ff5, d324a8c and e6c2c31, named by some
records, were made on a machine that was lost before they landed. Their
content landed with the rest of that work in commits 681cc49 to 75f7478, so
the rows that name them give the run's source, not a commit in the history.
