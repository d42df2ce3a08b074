Top sign-off: the first full run, more routing rounds and an ECO
=================================================================

Runs on the routed top of flow variant ``base`` (commit 2bb139b, routed in
5 rounds with 2,187 violations, runs/top_routing.rst), built on the views and
GDS of the routed partition ``base``.

First full sign-off run of the routed top
-----------------------------------------

``signoff run signoff/sic_demod.toml -D variant=base -D partition=base -j 4
--record`` (commit 19d0a3a). The kernel's out-of-memory killer stopped the
run after about 30 minutes, when the partition's sign-off run, two ECO runs
and this run's DRC were sharing the machine (48 GB), so the items it had not
finished (drc, lvs, ir, levels, gatesim, rtl, macros, mutants, record) were
run again on their own with ``--only`` (below), and its DRC was not run
again. Setup and hold are the sign-off's, with its own extraction and 5%
derates, the partitions timed by their Liberty views:

=====  ============  ===========================  ===========================
mode   corner        setup WNS (TNS, endpoints)   hold WNS (TNS, endpoints)
=====  ============  ===========================  ===========================
func   slow          -11.575 ns (-650, 754)       -0.539 ns (-22.4, 136)
func   typical       -3.116 ns (-17.1, 17)        -0.436 ns (-26.6, 217)
func   fast          +1.608 ns                    -0.474 ns (-34.7, 352)
shift  slow          met (setup); recovery        -0.539 ns (-22.4, 136)
                     -3.727 ns (-5,556, 4,803)
shift  typical       +1.118 ns                    -0.436 ns (-26.6, 217)
shift  fast          +3.866 ns                    -0.474 ns (-34.7, 352)
=====  ============  ===========================  ===========================

- Recovery in ``func`` at the slow corner: -0.766 ns on 160 endpoints
  (``u_seq_rst_sync/stage2`` to ``u_pass_seq/fifo_q[617]``). In ``shift``,
  where ``scan_mode`` bypasses the reset synchronisers, ``rst_n`` reaches
  4,803 resets 3.7 ns late at 40 ns.
- The worst setup path runs from ``u_rep0/rg_data[31]`` to
  ``u_pass_seq/rg_pair_q[123]``: an ``xor2_1`` in the pass sequencer drives
  a net of 1.0 pF that the router took round the crowded centre (slew 14.8
  ns). The same nets fail the electrical items: 1,023 pins over the slew
  limit and 330 over the capacitance limit at the slow corner (worst
  ``u_cfg_bus/cfg_req[0]`` flop output, 1,617 fF against 300). The top had
  no repair after global routing (``SKIP_INCREMENTAL_REPAIR``, config.mk).
- Hold misses lie at the SRAMs' BIST address pins and in ``sym_merge``.
- clocks: port registers spread 1.07 ns from the mean at the slow corner
  (``u_sym_merge/sym_ready[3]``, 9 of 91 over 0.5 ns), and 12 clock pins
  over 150 ps of slew at the typical corner (353 ps at
  ``u_rep3/rg_data[61]``).
- routing: the sign-off's own check counts 1,405 shorts (1,690 Metal5 and
  279 Metal4 short items, 81 Metal5 and 47 Metal4 spacing items, 16 Via4
  cut spacing), nearly all between the hub's nets and the supply over SRAM
  ``u_bank_w1_b1``; antenna: 557 nets over the rule, as in the partial run.
- crossings: 83 crossings of the register interface had no entry (its
  request and acknowledge synchronisers, and the held address, data and
  read data). The entries are now in signoff/sic_demod.toml (commit
  3bf9635); ``--only crossings`` on the same layout then passes.
- Pass: lock, design, size, structure, placement, grid, coverage, bench
  (16 of 16; the runs took 43 s), equiv, corners, parasitics, power, sdc,
  constrained, exceptions.

The items that the stopped run left were run on the same layout with
``--only lvs,ir,levels`` (commit 7a87211, out folder sic_demod.lvs) and
``--only gatesim,rtl,macros,mutants`` (sic_demod.rest):

- lvs: 35 shorts in the extracted layout, among them VDD with VSS and
  ``bank_data[]`` nets with each other, all from the detailed router's
  shorts; the other items pass, and the partition counts as unchecked
  inside until its own run passes.
- ir: VDD passes; VSS drops 1.41% (16.9 mV) at ``clkbuf_leaf_14_clk``
  (x = 4,256 um, y = 1,365 um) against 1%. The own IR check reads VDD 6.64 mV
  and VSS 315 mV at ``clkbuf_2_0_0_u_rank/gated_clk``. Both spots lie on
  the VSS rail along SRAM row 1's keep-out, which pdngen left without via
  stacks over each SRAM pair (traced later, runs/top_ir_rails.rst).
- levels: fails, since the partition's own run ends in FAIL.
- gatesim (24 of 24), rtl, macros and mutants pass.
- drc was not run again: the layout keeps the router's shorts, and the
  kit's deck on the whole top had run for two hours without a result.

More detailed-routing rounds on the routed top
----------------------------------------------

``make sic_demod-drt-resume`` (flow/common/drt_resume.tcl, commit 6487cee)
runs the detailed router again on the routed database, which keeps its
wires and reworks the regions with violations. On a copy of ``base`` (flow
variant ``drt``) at 7 threads, ``DRT_RESUME_ITER = 8`` (9 rounds, 0 to 8)::

    round       0      1      2      3      4      5      6      7      8
    count   2,188  2,188  2,185  1,994  1,872  1,695  1,506  1,390  1,245

Rounds took 1 to 2 minutes each. Of the 1,245 left (1,150 shorts, 83 metal
spacing, 12 cut spacing; 1,009 on Metal5 and 221 on Metal4), 966 lie over
the west half of ``u_bank_w1_b1`` and the strip under it (x = 3,500 to
4,300 um, y = 1,050 to 1,250 um).

Then ``DRT_RESUME_ITER = 20`` on that result (21 rounds, 0 to 20; commit
afd5725, 7 threads, 2 hours 14 minutes)::

    round       0      1      2      3      4      5      6      7      8      9     10
    count   1,243  1,244  1,243  1,193  1,159  1,120  1,076  1,032    953    929    713
    round      11     12     13     14     15     16     17     18     19     20
    count     631    532    464    423    376    341    842    352    342    278

Rounds took 1 to 2 minutes at first and 10 to 15 at the end. Of the 278
left (241 shorts, 25 metal spacing, 12 cut spacing; 169 on Metal5, 97 on
Metal4, 12 on Via4), 275 lie in the same area over ``u_bank_w1_b1`` and 155
name VDD or VSS; 558 nets break the antenna rule (no repair). The run's
last line failed after the database was written, because its script had
been edited while it ran (a comment gained a line); the database is whole,
and the flow's fill, route and finish steps were run on it by hand
(``make do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` of the
variant). The sign-off command has not been run on this copy.

ECO on the routed top, stopped
------------------------------

``make sic_demod-eco`` (flow/common/eco.tcl) on variant ``drt`` after those
9 rounds, with the parasitics of the sign-off run above, into variant
``topeco``, at 7 threads. At the start it read setup -11.58 ns and hold
-0.54 ns, as sign-off did. ``repair_design`` found 324 slew, 235
capacitance and 1 fanout violations and inserted 273 buffers and resized
150 cells; the setup repair took the estimate to -7.59 ns (159 cells
resized, 53 pin swaps; the detoured nets keep their extracted wire), and the
hold repair inserted 565 buffers for 698 endpoints. 3,084 cells changed and
5,505 nets were to be routed again. The detailed router's rounds then
read::

    round       0       1       2
    count  71,988  31,146  28,440

and the run was stopped in round 3, after about 50 minutes, since at that
rate it would not end in the session's time with fewer violations than the
1,245 it started from. The ECO stays the means for the electrical and hold
misses once the routing is clean; it was not run again.

Sign-off run on the routed copy ``drt``, stopped in its DRC
-----------------------------------------------------------

``signoff run signoff/sic_demod.toml -D variant=drt -D partition=base -j 4
--record --out build/signoff/sic_demod.drt``, started at commit efca5f3 on
the copy ``drt`` (278 router violations, above). The items that ended gave::

    routing    155 shorts (134 Metal5 and 89 Metal4 short items, 9 Metal5
               and 8 Metal4 spacing, 12 Via4 cut spacing), all over
               u_bank_w1_b1 between the hub's nets and VDD or VSS
    lvs        4 shorts (base: 35); one joins VDD, VSS and cfg_ack[2]
    antenna    558 nets over the rule (worst ratio 524 on bank_data[20])
    slack      func slow setup -11.491 ns (745 endpoints, -648.5 ns),
               typical -3.066 ns; hold -0.569 ns slow, -0.479 ns fast (384
               endpoints, -39.1 ns) in both modes; recovery -0.763 ns in
               func and -3.725 ns in shift (4,808 endpoints)
    electrical 1,035 slew and 330 capacitance pins over at the slow corner
    clocks     port registers 1.06 ns from the mean clock arrival (slow)
    ir         VSS 1.41% at clkbuf_leaf_14_clk, VDD passes
    pass       lock, design, size, structure, equiv, placement, crossings,
               bench, coverage, power, grid, parasitics, corners,
               exceptions, constrained, sdc, macros, gatesim

So the 21 extra rounds took the shorts that LVS sees from 35 to 4, and
changed timing, electrical and antenna figures little. The DRC item ran
the kit's deck and the command's extra decks four at a time. The deck
processes grew to 8 to 16 GB each, and with the top's detailed routing
of variant ``wide`` (4 GB) beside them the kernel's out-of-memory killer
stopped three of them within 75 minutes. The run was then stopped, after
about 1 hour 40 minutes, before its DRC, levels, mutants and rtl items
ended and before it wrote a record. The top's DRC needs the machine to
itself, with fewer decks at a time (``-j 2``).

Sign-off items of the routed ``wide0``
--------------------------------------

``signoff run signoff/sic_demod.toml -D variant=wide0 -D partition=base -j 6
--only lock,design,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels``
(commit 0121a6d; default out folder, so the own checks read it), on the
top with the 240 um channel, routed with no violation and without antenna
repair (runs/top_routing.rst). DRC, bench, coverage, mutants, gatesim and
rtl were left out for the session's time; the DRC needs the machine to
itself (above).

=====  ============  ===========================  ===========================
mode   corner        setup WNS (TNS, endpoints)   hold WNS (TNS, endpoints)
=====  ============  ===========================  ===========================
func   slow          -6.195 ns (-488.2, 815)      -0.202 ns (-0.93, 9)
func   typical       -0.047 ns (-0.05, 1)         -0.120 ns (-0.48, 8)
func   fast          met                          -0.122 ns (-0.61, 15)
shift  slow          -0.757 ns (-1.26, 3);        -0.202 ns (-0.93, 9)
                     recovery -5.024 ns (6,034)
shift  typical       met                          -0.120 ns (-0.48, 8)
shift  fast          met                          -0.122 ns (-0.61, 15)
=====  ============  ===========================  ===========================

- The worst setup path runs from ``u_demod2/cfg_rdata[21]`` to
  ``u_reg_if/rdata_q[21]``, on a net of 0.76 pF that the last incremental
  global route took round the hub; ``u_pass_seq/_4017_`` (1.01 pF) and
  ``u_cfg_bus/_259_`` (0.81 pF) are the others named at global routing.
  Recovery in ``func``: -0.544 ns (141 endpoints, ``u_clk_rst_sync`` to
  ``u_fe_in``).
- electrical: 562 slew and 193 capacitance pins over at the slow corner,
  worst ``u_seq_rst_sync/_6_/B`` (10.87 ns), one of the reset
  synchronisers' ``rst_n`` inputs, and the three nets above.
- In ``shift`` the bypassed ``rst_n`` is late at 6,034 resets (-5.0 ns
  against the 8.0 ns crossing bound) and at ``u_demod3/rst_n``.
- Hold misses are few: 15 endpoints at the fast corner, worst
  ``u_reg_if/held_wdata_q[10]`` to ``u_reg_if/reg_ack`` (scan input).
- clocks: the port registers lie within 0.5 ns of the mean arrival (1.06
  ns over on ``drt``); 6 clock pins exceed 150 ps of slew at the typical
  corner (170.7 ps at ``u_bank_w0_b2/bist_pattern_q``).
- routing: every item passes (no open, no short, no rule fault); the item
  reported FAIL only because its pending row was still listed. The same
  holds for ir: VDD 0.53% (6.38 mV) and VSS 0.51% (6.13 mV), against 1%.
  Both rows are now removed from signoff/pending, and ``--only
  routing,ir --out build/signoff/sic_demod.wide0b`` on the same layout
  (commit 78eadbc) then passed both (routing 6 of 6, ir 2 of 2).
- antenna: 353 nets over the rule (worst ``mem_addr[2]`` on Metal3, ratio
  687.9), since this copy was routed without the antenna repair.
- Pass: lock, design, size, structure, equiv, crossings, placement, macros,
  grid, power, corners, parasitics, sdc, constrained, exceptions.
- lvs: 11 of 12 items pass, with no short or open (35 shorts on ``base``,
  4 on ``drt``); the twelfth counts the partition as unchecked inside
  until its own run passes. levels fails for the same reason.

ECO on ``wide0``
----------------

``make sic_demod-eco FLOW_VARIANT=wide0 ECO_VARIANT=wide0eco
TOP_ECO_SPEF_DIR=build/signoff/sic_demod/parasitics
PARTITION_VIEWS=build/views/user_demod/base ECO_ANTENNA_ROUNDS=0
ECO_DRT_END_ITER=20`` at 6 threads, on the extraction of the run above.
It read setup -6.19 ns and hold -0.20 ns at the start, as sign-off did.
``repair_design`` found 205 slew and 139 capacitance violations, inserted
172 buffers and resized 111 cells; the setup repair resized 489 cells and
took the estimate to -2.275 ns (402 endpoints; it could not rebuffer
``u_demod2/cfg_rdata[21]`` and some rank nets, RSZ-0075); the hold repair
inserted 69 buffers and met hold on the estimate. 1,781 cells were changed
or added and 3,275 nets routed again; the detailed router's rounds::

    round       0      1      2    3    4    5    6    7    8   ...
    count  25,653  2,238  1,819  170   82   49   48   45   45   ... 1  1  0

ended at no violation. The antenna rounds of the ECO were left out
(``ECO_ANTENNA_ROUNDS=0``). The flow's final report on the result (nominal
extraction) read setup -8.65 ns and TNS -692.8 ns, against -4.87 and
-132.0 on ``wide0``. ``signoff run ... -D variant=wide0eco -D
partition=base -j 8 --only parasitics,slack,electrical,clocks,routing,antenna
--out build/signoff/sic_demod.wide0eco`` (commit 82d76ae) confirmed that
the ECO made the top worse:

==========================  ==========================  ==========================
item                        ``wide0``                   ``wide0eco``
==========================  ==========================  ==========================
setup, func slow            -6.195 ns (815, -488.2)     -10.278 ns (842, -806.7)
setup, func typical         -0.047 ns (1)               -3.182 ns (29)
recovery, func slow         -0.544 ns (141)             -8.663 ns (209)
hold, func fast             -0.122 ns (15)              -0.380 ns (45)
slew / capacitance, slow    562 / 193 pins              863 / 232 pins
antenna                     353 nets                    501 nets
==========================  ==========================  ==========================

Its worst setup path, ``u_rep0/rg_data[73]`` to
``u_pass_seq/rg_pair_q[175]``, and its worst capacitance pins
(``u_pass_seq/wire11884``, 1,287 fF) lie on nets that the ECO routed
again: eco.tcl destroys the wires of every net on a changed cell (3,275
here), and the incremental global route, which may leave overflow at the
top, sent some of them round the hub, where the repairs had assumed
short wires. So ``wide0eco`` is not used. The top's ECO needs to keep the
routes of nets whose cells it only resized, and to bound the detour of the
nets it routes again; until then the figures of the top are those of
``wide0``.

Full sign-off run of ``wide0``, with its record
-----------------------------------------------

``signoff run signoff/sic_demod.toml -D variant=wide0 -D partition=base -j 4
--record`` (commit b0d7f33, default out folder), on the same layout as the
``--only`` run above. The top's configuration runs the kit's main DRC rules
and leaves its extra rules out (``[decks] extra_rules = false``), as a
release run of a block over 10,000 cells does: on the copy ``drt`` the
extra decks had grown to 8 to 16 GB each and were stopped by the
out-of-memory killer, and on the partition alone the largest took 2.5
hours. The run took 3 hours 5 minutes, and its DRC item ended last (11,081 s
from the start; its front-end and back-end decks ran side by side at up
to 15 and 11 GB) and wrote the top's first record to runs/signoff.csv. Two ECO
runs beside it were stopped four times (once by hand, three times by a
memory watchdog that stops them below 3 GB free), to keep the kernel's
killer off the decks, and started again as the decks ended.

Its verdict was ``SIGNOFF FAIL``, for one reason: the record item found the
pending row ``sic_demod:record`` with nothing failing under it (the run
wrote the record). That row is now removed. Every other failing item stood
in signoff/pending (``open``): antenna, drc, lvs, slack, clocks,
electrical and levels. 23 items passed: lock, design, size, structure,
equiv, placement, bench, crossings, coverage (lines 97.89%, branches
96.81%), grid, power (143.6 mW), parasitics, gatesim, corners, macros,
exceptions, constrained, sdc, routing, ir (VDD 0.532%, 6.38 mV; VSS
0.511%, 6.13 mV), rtl, mutants (27 of 30, control 17 of 20) and goals.

Timing, electrical, clocks, antenna, LVS and levels gave the same figures as
the ``--only`` run above (setup -6.195 ns, TNS -488.2 ns, 815 endpoints at
the slow corner in ``func``; hold -0.122 ns at the fast corner; recovery
-5.024 ns in ``shift``; 562 slew and 193 capacitance pins; 353 antenna
nets). The record's figures: 21,819 cells after synthesis, cell area
764,256 um2, core 15.53 mm2, wire length 6.07 m, 41,761 timed endpoints.

DRC: the front-end deck (Activ to contacts) and the well deck found nothing.
The back-end deck found 4,096 markers, all ``metal1_pin_Offgrid``, at x
between 700 and 7,800 um and y under 150 um: inside the context SRAM
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) of each partition. The kit's deck run
on the kit's GDS of that SRAM alone (``klayout -b -r ihp-sg13g2.drc`` with
front end and back end off, offgrid on) gives exactly 1,024 such markers, so
the top's 4,096 are the kit SRAM's own, four copies. The partition's own run
takes the SRAM as the kit's black box and passes; the top's run reads it
inside the partition's GDS. The row ``sic_demod:drc`` says so and starts with
``tool:``. ``make check-drc-markers`` (scripts/check_drc_markers.py) stands
in: on the three marker databases of this run it found 4 kit SRAM
placements in the checked GDS and every marker inside one of them::

    inside RM_IHPSG13_1P_256x64_c2_bm_bist: metal1_pin_Offgrid 4096
    check_drc_markers: PASS (4096 markers, all inside the kit's SRAM cells)

and on its bad input (tests/cases/drc_markers_fault/outside.lyrdb)::

    outside: M1.b at (3455,42;3455.2,42.1)
    check_drc_markers: FAIL (1 of 2 markers outside the kit's SRAM cells)

The density rules were not run (the command's note: density was not
checked).

Second top ECO (``wide0e2``), stopped
-------------------------------------

``make sic_demod-eco FLOW_VARIANT=wide0 ECO_VARIANT=wide0e2
PARTITION_VIEWS=build/views/user_demod/base ECO_STATIC_NETS=scan_mode
ECO_DRT_END_ITER=20 ECO_ANTENNA_ROUNDS=2`` (5 threads), on the extraction
of the full run above, with eco.tcl of commit 657e5a0: unchanged cells held
in place while the new ones are legalized, and ``scan_mode``, which its
port drove unbuffered to 22 loads over 7.4 mm (10.9 ns of slew at the reset
synchronisers), given a chain of 8 buffers. It read setup -6.19 and hold
-0.20 ns at the start. ``repair_design`` inserted 172 buffers and resized
111 cells (205 slew and 139 capacitance violations); the setup repair
worked on 980 endpoints and could not rebuffer ``u_demod2/cfg_rdata[21]``
or ``u_rank/_10393_/Y`` (RSZ-0075) and left some unrepaired (RSZ-0062); the
hold repair inserted 69 buffers. 34,479 cells were locked; 621 changed or
added cells took 1,268 nets to route again (the first ECO: 1,781 and
3,275). The detailed router's rounds::

    route     16,869  1,503  1,195  101  37  20  12  12  0
    antenna 0 (1,141 pins, 414 nets)
              37,976  3,635  2,892  492  239  197  42  13  4  4  1  1  0
    antenna 1 (129 pins, 54 nets)
              11,367  743  499  73  29  9  9

Its rounds had grown to 7 minutes each, and it was stopped in the seventh
round of its second antenna route so that this session's records could
land. It wrote no database and has no sign-off figures. That run's eco.tcl
took a cell as changed only when its master or place changed, so the 35
cells whose input pins the setup repair swapped would have kept their old
routes; eco.tcl now also compares the nets on each cell's pins (commit
d876eda). OpenROAD's antenna check named 1,141 pins after the first route,
where the sign-off antenna item counts 353 nets on ``wide0``.

The top on the views of ``eco4``
--------------------------------

The partition's views were written from ``eco4`` (``make user_demod-views
PARTITION_VARIANT=eco4 VIEW_STAGE=6_final
PARTITION_VIEWS=build/views/user_demod/eco4``, one corner a session, 2
minutes), and the routed top ``wide0`` was timed on them: ``signoff run
signoff/sic_demod.toml -D variant=wide0 -D partition=eco4 -j 8 --only
parasitics,slack,electrical,clocks --out build/signoff/sic_demod.p_eco4``
(commit cb4b30b). The top's figures barely move, since its misses are its
own: setup -6.203 ns at the slow corner in ``func`` (826 endpoints, -492.1
ns), -0.053 ns at the typical corner; hold -0.202 ns slow and -0.122 ns
fast; recovery -0.544 ns in ``func`` and -5.025 ns in ``shift``; setup
-0.764 ns in ``shift`` on ``rst_n`` into ``u_demod3``; the same 562 slew
and 193 capacitance pins and 6 clock pins. The top was placed and routed on
the views of ``base``; it has not been built on those of ``eco4``.

The top's ECO on eco5, first round (``tclk``, ``teco``)
-------------------------------------------------------

``make sic_demod-top-eco`` with the partition's ``eco5`` (8 threads,
commit 82afbc6, 12:13 to 13:03 UTC): the sign-off extraction of ``base``,
then the clock step (flow/sic_demod/eco_clock.tcl, variant ``tclk``) and
the timing round of flow/common/eco.tcl on ``tclk``'s extraction (variant
``teco``).

- Clock step: 4 clock nets had sinks over 0.2 ns of slew at the slow
  corner (up to 0.379 ns at ``u_sym_merge/_842_/CLK``); 13 sg13g2_buf_16
  repeaters went in, 2 or 3 per sink group 623 to 1,222 um from its
  driver.
- Timing round: the hold-chain split (flow/sic_demod/eco_hold_split.tcl)
  took 7 functional loads off hold chains and removed 2 delay cells left
  without a load; ``repair_design`` inserted 2 buffers; the setup repair
  (0.1 ns margin) worked on 81 endpoints from -1.197 ns and resized 61
  cells; the hold repair inserted 14 buffers. 127 cells changed, 305 nets
  routed again; detailed routing ended with 0 violations; the antenna
  round placed 12 diodes on 5 nets and ended with none.

``signoff run signoff/sic_demod.toml --only
parasitics,slack,electrical,clocks,antenna -D variant=teco -j 4`` (commit
82afbc6, 3 minutes):

- setup -0.571 ns at the slow corner in ``func``, 8 of 15,419 endpoints,
  TNS -2.10 ns (``base``: -1.198 ns, 54 endpoints), worst
  ``u_pass_seq/state_q[7]`` to ``bc_data[40]``, where
  ``u_pass_seq/_4782_`` (a21oi_2) drives 189 fF at 1.23 ns of slew; next
  ``u_reg_if/access_addr[3]`` to ``rdata_q[3]`` (-0.508 ns) behind a
  0.94 ns delay cell;
- hold +0.051 ns: met at every corner and mode;
- antenna: met (the row for the two nets of ``base`` is to be removed);
- electrical: 7 pins over their slew limit at the slow corner, 5 of them
  SRAM inputs (``u_bank_w0_b1/u_sram_odd`` ``B_DIN[16]`` 0.778 ns against
  0.595, ``B_MEN`` and ``B_WEN`` 0.756 ns);
- clocks: clock-pin slew met (``base``: 269.5 ps); 9 of 89 port registers
  more than 0.5 ns from the mean arrival at the slow corner
  (``u_sym_merge/sym_ready[0]`` 1.018 ns), 0.761 typical, 0.603 fast.

The late port registers are the symbol merge's ready and slot flags in the
strip under the partitions along the south edge. An own STA session on the
same extraction (slow corner) traced their clock: the tree builder hung
their four leaf buffers on the register tree, whose way into the strip is
a wire of about 1.1 mm through a gap between partitions
(``clkbuf_6_10__f_clk_regs`` to ``wire11488``: 0.97 ns of slew at its end,
0.46 ns of wire delay). The other tree of the same clock already has a
leaf in the strip (``clknet_leaf_28_clk``, the merge's clock gates), about
0.7 ns ahead of the mean. The hold repair had padded these registers' data
inputs against the late clock: four dlygate4sd3_1 (2.9 ns) sit ahead of
``sym_ready[0]``, whose setup slack was 0.66 ns.

The strict antenna deck (scripts/antenna_strict.sh) on the rebuilt
``base``'s GDS, 80 minutes at one thread: 74 markers, 24 of them over the
ratio of 220 (worst 248.4), all on 8 delay cells of the hold repair at
``u_rep0``, ``u_rep1`` and ``u_rep2`` on ``part_rg_data`` (with 2 markers
inside a partition below the limit). The top's flow had put a diode beside
each gate that a partition drives before global routing, and the hold
repairs then put delay cells in front of those gates: 532 of the 737 gates
on partition outputs have no diode within 20 um (own odb query on
``teco``).

The top's ECO on eco5, second round (``teco2``)
-----------------------------------------------

``make sic_demod-eco-round2`` (8 threads, commit 52f40dd, 13:52 to 14:08
UTC) on ``teco`` with the sign-off extraction of ``teco``; the strict
deck's report came from ``base`` (the section above) and was given by
``ECO_DIODE_REPORT``, since the deck on ``teco`` was still running (the
Makefile's chain runs it on ``teco`` first). The marked cells are unchanged
between the two: the first round locked every cell it did not change.

- flow/sic_demod/eco_port_clock.tcl: the four leaf buffers of the south
  strip onto ``clknet_leaf_28_clk`` through one new sg13g2_buf_16, 17
  registers moved, 2 register-tree buffers left without a load removed, 42
  of the 57 delay cells in the moved registers' data cones removed (those
  whose every endpoint is a moved register).
- Hold split: 2 functional loads taken off hold chains.
- ``repair_design`` (20% slew margin) saw 19 slew and 1 fanout violations
  and inserted 4 buffers; the setup repair (0.15 ns margin) worked on 40
  endpoints from -0.571 ns and resized 32 cells; the hold repair inserted 6
  buffers (7 endpoints, worst -0.144 ns at ``u_sym_merge/_842_/GATE``).
- flow/sic_demod/eco_partition_diodes.tcl: 8 diodes beside the 8 cells that
  the deck marked. 108 cells changed, 539 nets routed again; detailed
  routing ended with 0 violations, and one antenna round (3 diodes, 2 nets)
  with 0.

A first attempt of this round (commit 451ef6b) gave a diode to each of the
532 gates on partition outputs without one within 20 um. It routed 1,059
nets again, and the detailed router ended its 20 rounds with 59 violations,
82 after an antenna round: shorts where it ran ``cfg_rdata``,
``part_pw_power`` and ``part_pw_user`` wires over ``u_demod1`` and
``u_demod2`` on Metal5 and TopMetal1. It was stopped, and the diodes now
follow the deck's markers.

``signoff run signoff/sic_demod.toml --only
parasitics,slack,electrical,clocks,antenna -D variant=teco2 -j 4`` (commit
52f40dd, 3 minutes):

- setup -0.361 ns at the slow corner in ``func``, 4 of 15,419 endpoints,
  TNS -0.477 ns, all ``u_reg_if/rdata_q`` from ``u_reg_if/access_addr[3]``,
  whose delay cell ``hold13220`` (0.94 ns) and two buffers after it feed
  both ``u_csr/_182_`` (hold slack 2.50 ns) and
  ``u_cfg_stage0/addr_out[3]`` (hold slack 0.845 ns; own STA session);
- hold +0.055 ns: met;
- clocks: met, clock-pin slew and port registers (the row is to be removed);
- antenna: met;
- electrical: 7 pins over their slew limit at the slow corner: 6 SRAM
  inputs (``u_bank_w0_b1/u_sram_odd`` ``B_DIN[16]`` 0.785 ns against
  0.595, driven by an sg13g2_buf_1 220 um away; ``B_MEN``/``B_WEN`` 0.725
  ns and those of ``u_bank_w1_b2/u_sram_even`` 0.665 ns, each pair driven
  by one sg13g2_nand2_1; ``A_BIST_ADDR[2]`` 0.627 ns) and
  ``u_pass_seq/_4785_/B`` (2.509 ns against 2.507).

The top's ECO on eco5, rounds three and four and the metal patch (``teco3``, ``teco4``, ``teco5``)
------------------------------------------------------------------------------------------------

Each round ran at 8 threads on the sign-off extraction of the round before
(``make sic_demod-eco-round3``, ``-round4``, ``sic_demod-metal-patch``).

- ``teco3`` (commit 8f77ebe): flow/sic_demod/eco_macro_pin_drivers.tcl made
  6 drivers of SRAM inputs over 0.5 ns stronger (sg13g2_buf_1 to buf_4,
  nand2_1 to nand2_2, two scan flops to sdfrbpq_2; five sg13g2_o21ai_1
  between 0.51 and 0.575 ns have no stronger twin and were left); the
  hold-chain split with ``ECO_SPLIT_BUFFER_DEPTH=3`` took 10 functional
  loads off hold chains, ``u_csr/_182_/A`` among them (setup -0.361 ns,
  hold slack 0.769 ns, 0.522 ns of it lost); the setup repair resized 2
  cells. 19 cells changed, 52 nets routed again, 0 violations after
  detailed routing and one antenna round. ``--only`` run (commit 8f77ebe):
  setup +0.040 ns, hold +0.055 ns, clocks and antenna met, 3 pins over
  their slew limit (``u_bank_w0_b1/u_sram_odd`` ``B_MEN``/``B_WEN`` 0.639
  ns behind an sg13g2_nand2_2, ``u_pass_seq/_4785_/B`` 2.515 ns against
  2.507).
- ``teco4`` (commit 35fbbb3): the same step with ``ECO_SLEW_BUFFER=1`` and
  ``ECO_CELL_SLEW=2.0`` put an sg13g2_buf_8 in front of the loads over
  their bound on 12 nets whose driver is the strongest of its kind; the
  setup repair resized 1 cell. 27 cells changed; the round routed 1,554
  nets again, and detailed routing ended with 0 violations. ``--only`` run:
  **slack, electrical, clocks and antenna all pass**: setup +0.157 ns,
  hold +0.052 ns (their pending rows were then removed).
- ``teco5`` (commit cf8a869): flow/sic_demod/metal_patch.tcl adds one
  Metal2 rectangle to the routed wire of ``u_bank_w0_b2/rd_even_q[20]``
  over the notch that the M2.b marker measured (a KLayout space check of
  the merged Metal2 there: 1 marker on ``teco4``'s GDS, none on
  ``teco5``'s). A first version added it as a special wire of a net made
  special; the top's full run then failed its placement item
  (``check_placement: blocked layers (1): u_bank_w0_b2/_367_``), and it was
  stopped and started again on the rectangle version, whose placement
  item passes.

Figures per mode and corner on ``teco5`` (``--only
parasitics,slack,electrical,clocks,antenna``, the special-wire version of
the patch, whose nets and cells are those of the final one):

=============  ===========  ===========  ===========  ===========
mode, corner   setup ns     hold ns      recovery ns  removal ns
=============  ===========  ===========  ===========  ===========
func slow      +0.157       +0.312       +2.589       +0.757
func typical   +1.686       +0.151       +4.796       +0.419
func fast      +2.462       +0.052       +5.988       +0.248
shift slow     +1.162       +0.312       +0.871       n/a
shift typical  +3.360       +0.151       +3.593       n/a
shift fast     +3.910       +0.052       +5.124       n/a
=============  ===========  ===========  ===========  ===========

Own checks on ``teco5`` with the partition ``eco5`` (commit cf8a869 for
flat timing, the run folder ``build/signoff/sic_demod.teco5`` above):

- ``make check-flat``: PASS in both modes at both corners. func slow setup
  +0.004 ns (``u_fe_in/fill_data[5]`` to ``scan_out[2]``), hold +0.247 ns;
  func fast setup +2.438, hold +0.052 ns; shift slow setup +0.386 ns (on
  ``rst_n`` into ``u_demod3``), hold +0.247 ns; shift fast setup +4.905,
  hold +0.052 ns. With the kit's own standard-cell Liberty (revision
  0.1.4; sign-off and the flow read the platform's 0.1.3) the same check on
  ``teco3`` had read func slow setup -0.161 ns inside ``u_demod1/u_regen``
  (46 endpoints) and fast hold -0.004 ns, where the partition's own run
  reads +0.118 ns; the script now reads the platform's copy.
- ``make check-budgets``: FAIL. The partition's port budgets against the
  top's paths miss at 7 pins in func slow (worst ``u_demod2/scan_in[3]``
  input setup -0.675 ns; output hold ``u_demod3/pw_power[15]`` -0.488 ns,
  ``u_demod2/pw_user[4]`` -0.411 ns, ``u_demod0/bist_fail`` -0.143 ns), 4 in
  func fast (worst -0.201 ns) and 3 in shift slow (-0.488 ns); flat timing
  across the same pins passes.
- ``make check-ir``: PASS. Partition VDD 5.17 mV, VSS 5.30 mV (limit 24);
  top VDD 9.94 mV, VSS 4.27 mV (limit 12), no rail stretch over 75.6 um
  from a via stack; both levels VDD 15.11 mV, VSS 9.57 mV (limit 36).
- ``make check-scan`` on ``teco4``, whose netlist ``teco5`` keeps: PASS,
  every chain of the partition (4 of 2,429 to 2,430 flops) and of the top
  (11,386 to 11,391 flops and the top's own 87) shifts with 0 errors. Two
  earlier tries on ``teco2`` and ``teco3`` did not build the top's bench:
  Verilator's hierarchical build at two jobs made the partition's library
  twice at once (a bus error in cc1plus, then a failed link); the script
  now builds that bench with one job.
- scripts/antenna_strict.sh on ``teco2``'s GDS: PASS, 18 markers, worst
  cumulative ratio 218.5, none over 220 (38 minutes); on ``teco`` before the
  diodes: 74 markers, 24 over 220, worst 248.4, the same as ``base``.

Full runs of the top on teco5 and of the top on the changed partition
----------------------------------------------------------------------

``signoff run signoff/sic_demod.toml --record -D variant=teco5 -j 2``
(started at commit cf8a869, 4,065 s to its last item): **SIGNOFF FAIL
sic_demod: 29 passed; failed: exceptions**. Every other group passed:
lock, design, size, structure, equiv, crossings, antenna, placement, grid,
parasitics, electrical, slack (setup +0.157 ns, hold +0.052 ns), corners,
LVS (11 of 11), bench (16 of 16), clocks, constrained, sdc, **DRC (3 of 3:
the M2.b marker is gone with the metal patch)**, macros, coverage, power
(150.85 mW), routing, IR, rtl, gatesim (24 of 24), mutants (28 of 30 and 18
of 20), levels and goals (die 14.30 mm2 at 5.0023:1). The exceptions item
failed on one line: ``set_max_delay`` from ``rst_n`` to the partitions'
``rst_n`` pins in the func SDC matches no path in func, since scan_mode is 0
there and those pins are driven by the region retiming flops. Commit
3d3142e removed it from the func SDC (the shift SDC keeps it).

``signoff run signoff/sic_demod_eco.toml --record -D start=teco5 -j 2``
(started at commit 8770b12, 4,202 s): **SIGNOFF FAIL sic_demod_eco: 29
passed; failed: frozen, exceptions**. slack (setup +0.157 ns, hold +0.052
ns), electrical, clocks, DRC, LVS, bench, gatesim, mutants and levels
passed. The func SDC was edited (3d3142e) while this run was in progress,
and its exceptions item then named three lines of the new file (101, 107,
109) as matching no path, lines that the run's timing sessions had read
with other numbers; its result does not stand for either version of the
file. The frozen item stopped with "frozen.start is the final layout
itself": the top's database after the late change is the closed top's
byte for byte (``cmp`` of ``teco5`` and ``weco`` ``6_final.odb``: equal;
the partition's LEF is unchanged), which the item cannot take as a start;
it is listed in signoff/pending with the ``cmp`` standing in.

Runs of ``--only exceptions,constrained,sdc,slack`` on both configurations
with the fixed SDC (commit b9d0227, ``-D variant=teco5`` and ``-D
start=teco5``, about 6 minutes each): exceptions 3 of 3, constrained, sdc
and slack pass in both (setup +0.157 ns, hold +0.052 ns, 17 exceptions).
Neither is a full run.

``make check-own-faults`` (commit cf8a869 and after), three runs: the
first stopped at the DRC-marker case, whose input (the top run's
``drc/checked.gds``) the full run had not yet written; the second at the
flat-timing case, whose command alone then returned 1 and printed its
expected ``FAIL (parasitics missing`` line when run by hand; the third
passed every case up to the DRC-marker one, which still rejects its wrong
input but with "2 of 2 markers outside" where the case expects "1 of 2":
scripts/check_drc_markers.py found 0 kit SRAM placements in the top's new
``checked.gds``, so it no longer recognises the marker inside the kit's
SRAM that the case holds. That check is not fixed; it is listed in
signoff/pending.

Full run of the top on teco5 with the fixed SDC
-----------------------------------------------

``signoff run signoff/sic_demod.toml --record -D variant=teco5 -j 2``
(started at commit c9de5f5 with a clean worktree, 67 min 12 s of wall
time, 4,022 s to its last item): **SIGNOFF PASS sic_demod: 30 passed; not
applicable: frozen, rebuilt, faults, record**. Figures from its
report.json:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.157 ns    +1.686 ns    +2.462 ns    +0.312 ns    +0.151 ns    +0.052 ns
shift  +0.871 ns    +3.360 ns    +3.910 ns    +0.312 ns    +0.151 ns    +0.052 ns
=====  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup is met, so TNS is 0 in every session. DRC 0 markers (3 of
3 items), LVS 11 of 11, exceptions 3 of 3 (17 exceptions), router
violations 0, mutants 93.3% and 90.0% (28 of 30, 18 of 20), lines 98.5%,
power 150.85 mW, the sign-off IR item 1.72 mV, clock slew 101.9 ps, port
skew 0.332 ns, die 14,302,748 um2 at 5.0023:1, 47,468 placed cells at the
top and 246,734 in all levels. runs/signoff.csv holds the recorded figures.
The shift setup figure at the slow corner (+0.871 ns) equals the worst
recovery slack that the ``--only`` run on the same layout reported, whose
shift setup figure was +1.162 ns; which check the full run's figure comes
from was not traced.


Fifth ECO round: the partitions' output hold budget (teco6)
-----------------------------------------------------------

With the listing added to scripts/check_budgets.tcl (``BUDGETS_LIST_BELOW``)
the check on ``teco5`` (the ``--only`` run's netlist and extraction,
partition ``eco5``) named 75 partition outputs below 0.05 ns of output hold
margin at the slow or the fast corner: 34 of ``u_demod0``, 9 of
``u_demod2`` and 32 of ``u_demod3``, the worst ``u_demod3/pw_power[15]``
at -0.488 ns slow and -0.201 ns fast. Flat timing meets hold on all of
them (``pw_power[15]``: +0.593 ns slow). The cause is the top's clock: its
drop-point registers take the outputs up to 0.84 ns after the partition's
mean clock arrival (``u_rep3/pw_power[15]`` at 5.277 ns against
``u_demod3``'s 4.439 ns at slow), while each partition was closed on a
minimum output delay of 0 ns from that mean. The listing is committed as
flow/sic_demod/budget_hold_pins.txt (make budget-hold-list).

The other misses of that check were scan ports in ``func``
(``u_demod1`` to ``u_demod3`` ``scan_in`` input setup, down to -0.675 ns,
and ``u_demod3/scan_out[3]`` output setup, -0.119 ns). A chained
partition's ``scan_in`` comes from the previous partition's falling-edge
lock-up latch, which the partition's ``func`` budget for ``scan_in`` (a
rising-edge launch) does not describe, and the plan budgets scan ports in
``shift`` only. The check now prints them as not judged in ``func``
(doc/own_checks.rst); they are unchanged on ``teco6``.

``make sic_demod-eco-round5`` (commit f0f6907's scripts, 6 threads, on the
sign-off extraction of ``teco5``): flow/sic_demod/eco_budget_hold.tcl put a
delay cell beside the load of each of the 75 outputs (51
``sg13g2_dlygate4sd1_1``, 3 ``sg13g2_dlygate4sd2_1``, 21
``sg13g2_dlygate4sd3_1``); repair_design mended 5 slew misses, setup and
hold repair found nothing to do; 150 cells changed or added, 289 nets
routed again, the detailed route ended with 0 violations after 13
iterations, one antenna round put diodes at 12 pins, and its route ended
with 0 violations too. About 55 minutes to the final GDS.

``signoff run signoff/sic_demod.toml --only parasitics,slack,electrical,clocks,antenna
-D variant=teco6 --out build/signoff/sic_demod.teco6 -j 4`` (commit
f0f6907, 3 min 50 s): all five groups pass, setup +0.140 ns (slow, func),
hold +0.052 ns (fast).

``make check-budgets`` on that run (``FLAT_TOP_RUN=build/signoff/sic_demod.teco6``,
partition ``eco5``, commit 7ff4d35): **PASS in all four sessions**.

=====  ======  ============  ===========================  ============
Mode   Corner  Worst margin  Pin                          Check
=====  ======  ============  ===========================  ============
func   slow    +0.101 ns     ``u_demod3/pw_power[15]``    output hold
func   fast    +0.043 ns     ``u_demod3/cfg_rdata[12]``   output hold
shift  slow    +0.101 ns     ``u_demod3/pw_power[15]``    output hold
shift  fast    +0.043 ns     ``u_demod3/cfg_rdata[12]``   output hold
=====  ======  ============  ===========================  ============

Not judged in ``func``: the scan ports, worst ``u_demod2/scan_in[3]`` at
-0.675 ns slow and -0.061 ns fast, as on ``teco5``.

Full run of the top on teco6
----------------------------

``signoff run signoff/sic_demod.toml --record -D variant=teco6 -j 2``
(started at commit 7ff4d35 with a clean worktree, 70 min 23 s): **SIGNOFF
PASS sic_demod: 30 passed; not applicable: frozen, rebuilt, faults,
record**. Figures from its report.json:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.140 ns    +1.686 ns    +2.462 ns    +0.311 ns    +0.152 ns    +0.052 ns
shift  +0.869 ns    +3.354 ns    +3.906 ns    +0.311 ns    +0.152 ns    +0.052 ns
=====  ===========  ===========  ===========  ===========  ===========  ===========

TNS is 0 in every session. DRC 0 markers (3 of 3 items), LVS 11 of 11,
exceptions 3 of 3 (17 exceptions), router violations 0, mutants 93.3% and
90.0%, lines 98.5%, power 150.85 mW, the sign-off IR item 1.72 mV, clock
slew 101.9 ps, port skew 0.333 ns, 47,555 placed cells at the top (87 more
than ``teco5``: the 75 delay cells and 12 diodes), die 14,302,748 um2 at
5.0023:1. The metal patch of ``teco5`` survived the round: DRC has no M2.b
marker.

Own checks on teco6 with eco5 (CHECK_SET=frozen)
------------------------------------------------

At commit 7ff4d35, on the ``--only`` run's netlist and extraction
(``build/signoff/sic_demod.teco6``, the same database as the full run) and
the partition's full run (``build/signoff/user_demod``):

- ``make check-flat``: PASS in both modes at both corners. func slow setup
  +0.003 ns (``u_fe_in/fill_data[5]`` to ``scan_out[2]``), func fast hold
  +0.052 ns, shift slow setup +0.380 ns (``rst_n`` to a partition reset
  pin), shift fast setup +4.901 ns, hold +0.247 ns at slow; TNS 0.
- ``make check-budgets``: PASS in all four sessions, worst +0.043 ns
  (above).
- ``make check-ir``: PASS. Partition VDD 5.17 mV, VSS 5.30 mV (limit 24);
  top VDD 9.96 mV, VSS 4.27 mV (limit 12); both levels VDD 15.13 mV, VSS
  9.57 mV (limit 36).
- ``make check-scan``: PASS, every chain of both levels, 0 errors (top
  chains 0 to 3 of 11,386 to 11,391 flops and chain 4 of 87), 9 min 29 s.
- scripts/antenna_strict.sh on ``teco6``'s GDS (``make
  check-antenna-strict FLOW_VARIANT=teco6``, 47 min 47 s): **FAIL**, 26
  markers, 8 of them over the ratio of 220, all on one gate: the A pin of
  ``u_rep0/hold19434`` (``sg13g2_dlygate4sd3_1``, a hold cell of the
  flow's repair) on ``part_rg_data[299]``, a ``u_demod0`` output, at a
  cumulative ratio of 312.8 (Metal4 239.3), counted at Metal4, Metal5,
  TopMetal1 and TopMetal2 for each of its two polygons. On ``teco5`` the
  same deck passed (18 markers, worst 216.4): the round routed that net
  again (it is not one of the 75, so a neighbour's legalization or a slew
  repair touched it). The flow's check_antennas and the sign-off antenna
  item pass, since the partition's abstract has no antenna values. A sixth
  round, a diode beside each marked gate as in the second round (make
  sic_demod-top-eco6, variant ``teco7``), was started at 7ff4d35's files;
  its results follow below if it finished in this session.

Top on the changed partition, on teco6
--------------------------------------

``make sic_demod-weco`` copied ``teco6``'s database (``cmp``: the ``weco``
and ``teco6`` ``6_final.odb`` are equal) and merged its GDS with ``weco``'s
partition GDS. ``signoff run signoff/sic_demod_eco.toml --record -D
start=teco6 -j 2`` (started at commit 7ff4d35 with a clean worktree, 73 min
54 s): **SIGNOFF OPEN sic_demod_eco: 30 passed; open: frozen**. frozen
stops with "frozen.start is the final layout itself", as at 8770b12; it is
the ``tool:`` row of signoff/pending, with the ``cmp`` above standing in.
Setup +0.140 ns func slow, +1.686 typ, +2.462 fast, shift +0.869 / +3.354 /
+3.906 ns; hold +0.311 slow, +0.152 typ, +0.052 fast in both modes; DRC 0,
LVS, exceptions 3 of 3 (17), mutants 93.3% and 90.0%, bench 1,808 and
43,624 cycles, power 150.86 mW.

Own checks on the changed design (CHECK_SET=weight), at 7ff4d35, with the
top's netlist and extraction from ``build/signoff/sic_demod.teco6`` (the
same database as ``weco``'s top; ``CHECK_TOP_RUN`` given on the command
line) and the partition's from the weight ECO's full run
(``build/signoff/user_demod_eco``):

- ``make check-flat``: PASS in both modes at both corners; func slow setup
  +0.002 ns, func fast hold +0.052 ns, shift slow setup +0.380 ns, shift
  fast +4.899 ns, hold at slow +0.243 ns; TNS 0.
- ``make check-budgets``: PASS in all four sessions, worst +0.043 ns
  (``u_demod3/cfg_rdata[12]``, fast) and +0.100 ns (``pw_power[15]``, slow).
- ``make check-ir``: PASS; partition ``weco`` VDD 5.17 mV, VSS 5.30 mV;
  top VDD 9.96 mV, VSS 4.27 mV; both levels VDD 15.13 mV, VSS 9.57 mV.
- ``make check-scan``: PASS, every chain of both levels, 0 errors.
- ``make check-antenna-strict CHECK_SET=weight`` on the top's ``weco`` GDS:
  started, result below if it finished in this session.

Sixth ECO round: a diode at the strict deck's gate (teco7)
-----------------------------------------------------------

``make sic_demod-eco-round6`` (the files of commit 0c111b8, whose Makefile
adds the round, 8 threads, on the sign-off extraction of ``teco6``, with
``teco6``'s strict-deck report as ``ECO_DIODE_REPORT``):
flow/sic_demod/eco_partition_diodes.tcl read 6 marker polygons, 1 top-level
cell holding them (``u_rep0/hold19434``; the other markers, all under the
ratio of 220, lie inside a partition or an SRAM) and put one diode beside
its A pin. Repairs found nothing to do; 1 cell added, 1 net routed again,
the detailed route ended with 0 violations, no antenna round was needed.
13 minutes to the final GDS.

``signoff run signoff/sic_demod.toml --only parasitics,slack,electrical,clocks,antenna
-D variant=teco7 --out build/signoff/sic_demod.teco7 -j 4`` (commit
2e079a7, 3 min 42 s): all five groups pass, setup +0.140 ns (slow,
func), hold +0.052 ns (fast).

Own checks on ``teco7`` with ``eco5`` (CHECK_SET=frozen, on that run's
netlist and extraction, commit 7cfead5): flat timing PASS in both modes at
both corners (func slow setup +0.003 ns, fast hold +0.052 ns, the same
paths as on ``teco6``); port budgets PASS in all four sessions (worst
+0.043 ns fast, +0.101 ns slow); IR PASS (top VDD 9.96 mV, both levels
15.13 mV); scan shift PASS, every chain, 0 errors.

Full runs and own checks on teco7
---------------------------------

``signoff run signoff/sic_demod.toml --record -D variant=teco7 -j 2``
(started at commit 7cfead5, 74 min 24 s): **SIGNOFF PASS sic_demod: 30
passed; not applicable: frozen, rebuilt, faults, record**. Setup func
+0.140 / +1.686 / +2.462 ns (slow, typ, fast), shift +0.869 ns slow and
+3.906 ns fast; hold +0.311 ns slow and +0.052 ns fast; TNS 0; DRC 0
markers, LVS, exceptions, mutants 93.3% and 90.0%, power 150.85 mW,
47,556 placed cells.

``signoff run signoff/sic_demod_eco.toml --record -D start=teco7 -j 2``
(started at commit 7cfead5, after ``make sic_demod-weco`` copied teco7,
``cmp`` equal, 80 min 13 s): **SIGNOFF OPEN sic_demod_eco: 30 passed; open:
frozen** (the ``tool:`` row). The same timing figures, DRC 0, power
150.86 mW.

``make check-antenna-strict FLOW_VARIANT=teco7`` (51 min): **PASS**, 18
markers, worst 216.4, 0 over 220: the diode mended ``u_rep0/hold19434``.
``make check-antenna-strict CHECK_SET=weight`` on the top's ``weco`` GDS
(51 min): **PASS**, 18 markers, worst 216.4.

Own checks with ``CHECK_SET=weight CHECK_TOP_RUN=build/signoff/sic_demod.teco7``
(the top's database equals ``weco``'s; partition from
``build/signoff/user_demod_eco``), commit 7cfead5: flat timing PASS in both
modes at both corners (func slow setup +0.002 ns, fast hold +0.052 ns);
port budgets PASS in all four sessions (worst +0.043 ns fast, +0.100 ns
slow); IR PASS (both levels VDD 15.13 mV); scan shift PASS, every chain, 0
errors.

Not run on teco7: ``make handoff`` (last run on teco6 at 0c111b8) and
``make check-own-faults`` (last run at f0f6907's files, every case
passed).
