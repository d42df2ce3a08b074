Relayout on the partition's new outline
=======================================

The layouts on the mended RTL (runs/mended_rtl.rst) failed four of the
project's own checks that the layouts before the mends had passed: the
partitions' port budgets and the strict antenna deck on the top ``meco5``,
the partition's outline (55.02% at its floorplan against 54% within one
point), and the RTL half of the four-state check. This record holds the
runs that lay both levels out again with every cause mended.

Causes and mends
----------------

Four-state check
   Icarus rejects ``rtl/ctx.sv`` line 311, a conditional of two state
   constants assigned to the state register without a cast. The line now
   casts it (``state_t'(...)``), as ``regen`` already did. A search of
   rtl/ for a conditional between two upper-case constants found only
   these two lines; Icarus elaborating the whole top (the check's RTL half)
   reported no other. Commit 320d3e2.

Outline
   flow/user_demod/outline.tcl sizes the core from the synthesized
   netlist, where one tie cell drives every tied pin; the floorplan's tie
   fanout repair then gives each tied pin a tie cell of its own (3,351
   ``sg13g2_tiehi``, 24,320 um2), which the outline had left out. It now
   counts a tie cell once for each load. Commit 320d3e2.

Strict antenna deck
   The deck (scripts/antenna_strict.sh) counts a diode only from the metal
   layer that joins it to the gate. On ``meco5`` the partition's own diode
   at an input pin sat up to 17 um from the pin (``u_demod3``'s
   ``bc_data[34]``: diode ``input_diode_27`` at 1110.4, 1029.9 um in the
   partition, pin on Metal2 at 1092.9 um), and the top's Metal2 and Metal3
   runs into the pin counted without it: ratios 172.8 on Metal2 and 256.8
   on Metal3 for ``pass_num[2]``'s gate, 433.5 in all, and 542.5 for
   ``bc_data[34]``'s. The SRAMs' markers (ratios up to 267) have the same
   form: the flow's checker takes the driver's diffusion as protection
   however high the metal that joins it. The top's flow now puts a diode
   on its own side of each partition input pin and of each SRAM input
   driven from 100 um or more (flow/sic_demod/pre_global_route.tcl,
   TOP_SRAM_DIODE_REACH), before global routing, so that the repairs after
   it see their load; a diode that the legalizer can place no nearer than
   60 um to its pin is taken out again. Commit d2c422c.

Port budgets
   The final round ``meco5`` placed no delay cell on the partitions'
   outputs (runs/mended_rtl.rst). The budget step of the new chain runs
   with its outputs (flow/sic_demod/eco_budget_hold.tcl as mended in
   966771c).

Partition
---------

``make release-partition NUM_CORES=8`` from commit 320d3e2, from 15:08 to
17:31 UTC (2 h 23 min), with the top's flow beside it from 15:15:

==========  ========================================================
Step        Figures
==========  ========================================================
floorplan   core 2,064.00 x 1,058.40 um (six rows more), die 2,079.6 x
            1,073.52 um; 60,392 cells of 1,082,945 um2 and the SRAM of
            93,181 um2: 53.84% (``make check-outline``)
base        global route: clk slack -0.075 ns (flow estimate); sign-off
            extraction: setup -0.64 ns, hold -0.03 ns
eco3        701 cells changed or added, 1,727 nets routed again
eco4        109 cells, 196 nets (resizing only; the round read setup
            -0.32 ns at ``u_bc_in/chip_data[62]`` and left +0.093 ns on
            its estimate)
eco5        289 cells, 396 nets (reset tree sized up against
            constraints/user_demod.reset_budget.sdc)
==========  ========================================================

Top base
--------

The top's base is now placed, clocked and routed on the views of the
partition's base after its clock tree (``make sic_demod-base-final``), so
it started at 15:15, while the partition was routed; its final report and
GDS took ``eco5``'s views and GDS at 17:36. Routing took 1 h 44 min (8
threads, beside the partition). Global route: no overflow, 7,257,549 um of
wire; its setup repair strung 26 fanout-one repair buffers in a row in
front of ``u_rank/best_power_q`` (worst -1.40 ns at global route).

Pin diodes: 524 partition input pins and 400 SRAM inputs driven from 100 um
or more got a diode; 212 of the partition pins' diodes landed over 60 um
away and were taken out, so 312 partition pins keep a top-side diode.

Sign-off timing of the base (``signoff run signoff/sic_demod.toml --only
parasitics,slack,clocks,electrical -D variant=base -j 6`` at 8ed785a's
files):

- func setup -2.789 ns slow on 520 of 15,520 endpoints (``u_rank``,
  ``best_power_q``), +1.585 ns typ, +2.466 ns fast;
- hold -0.006 ns fast on one endpoint (``u_bank_w1_b1/bist_addr_q[0]``);
- shift setup +0.006 ns slow;
- port skew 0.603 ns (``u_sym_merge/sym_ready[1]`` at 5.216 ns, mean
  4.612 ns), clock slew 131 ps;
- 24 slew misses, worst ``u_bank_w0_b1/_519_/Y`` 2.717 ns against 2.507.

The chain before this relayout started from a base at -3.861 ns setup on
608 endpoints (runs/mended_rtl.rst).
