Top level: rails cut off at the macro keep-outs
===============================================

Our own IR check (``scripts/ir_drop.tcl``) read single spots far above the
rest of the routed top ``wide0``, while the average drop stayed below
0.4 mV::

   VDD: worst drop 80.80 mV, average 0.37 mV, limit 12.0 mV (1.0% of 1.2 V)
     worst cell u_pass_seq/wire10659 at (4052.1, 1163.7) um
   VSS: worst drop 34.50 mV, average 0.33 mV, limit 12.0 mV (1.0% of 1.2 V)
     worst cell FILLER_7_7177 at (3455.3, 41.6) um

An earlier layout (top ``base``, two SRAM rows at other heights) had read
315 mV on VSS at the rank clock buffer ``clkbuf_2_0_0_u_rank\/gated_clk``.
The script's sources all lay under the supply pins and the voltages were read
per instance from PSM's output, so we looked at the grid under those cells.

Cause
-----

Both spots lie on a Metal1 rail that runs along the edge of a macro's grid
keep-out, and pdngen left that rail without most of its via stacks up to
TopMetal1. The stack's TopVia1 landing is 1.26 um tall, so on a rail that
lies less than about 2 um outside a keep-out it would reach into the macro
grid's area, and pdngen leaves the stack out without a message. The rail is
then fed along its 0.44 um of Metal1 from the nearest stack left.

- VDD: the rail at y = 1,164.24 um is the top edge of row 304 and runs the
  full core width. SRAM row 1 (the W1 banks, MX, at y = 1,174.62 um) has a
  grid keep-out of 10 um, which begins at 1,164.62 um, 0.38 um above the
  rail's centre. Of the 111 TopMetal1 straps that cross the rail, 41 have no
  stack, all within the x spans of the row-1 SRAMs (1,414 to 2,805, 3,534 to
  4,925 and 5,654 to 7,045 um). Between the stacks at 3,841.5 and 4,295.1 um
  the rail has none for 454 um, and the worst cell (x = 4,052 um) sits near
  its middle among 51 cells of ``pass_seq`` and the flow's buffers. The
  floorplan database of ``wide0`` has the same 70 stacks, so routing did not
  remove them.
- VSS: the rail at y = 41.58 um is the top edge of the merge band (row 7).
  The partitions' grid keep-out begins at 41.66 um, 0.08 um above it. Every
  TopMetal1 strap of the merge band ends at its last stack below, at
  34.65 um (VSS) and 38.43 um (VDD), so the rail's only stacks are the three
  on straps that run up through the channels between partitions
  (x = 2,112.7, 4,226.3 and 6,346.7 um). Its ends lie 2,100 um and its middle
  stretches 1,057 um from a stack.
- The earlier 315 mV: in top ``base`` the VSS rail at y = 1,364.58 um, 0.19 um
  above SRAM row 1's keep-out, has no stack over each row-1 SRAM pair (three
  stretches of 1,436 um, 322, 368 and 232 cells). The rank clock buffer
  (``sg13g2_buf_16`` at x = 2,137 um) sits at the middle of the first, and
  the sign-off ir item's VSS spot of that run (``clkbuf_leaf_14_clk`` at
  x = 4,250 um) at the middle of the second.

We ran pdngen with ``flow/sic_demod/pdn.tcl`` on the floorplan of the same
outline (variant ``wide``, its tapcell database) and changed only the grid
keep-out of the macro grids (``MACRO_HALO`` as pdn.tcl reads it), with rows
still cut at 10 um:

==============  ====================================  ===============================
Grid keep-out   VDD rail at 1,164.24 um               VSS rail at 41.58 um
==============  ====================================  ===============================
10 um           70 of 111 crossings with a stack      3 straps reach the rail
9 um            111 of 111                            3
8, 7, 6, 5 um   111 of 111                            115 of 115
==============  ====================================  ===============================

The stack came back once the rail's centre lay 1.38 um outside the SRAM
grid's area and 2.08 um outside the partition grid's area.

The trial ``wide0`` database with its grid rebuilt at 6 um (``pdngen
-ripup``, pdn.tcl, ``pdngen``, no routing again) has no rail stretch beyond
one pitch, and the IR check reads:

===========================  ============  ==================
Figure                       ``wide0``     grid keep-out 6 um
===========================  ============  ==================
top, VDD worst               80.80 mV      13.30 mV
top, VSS worst               34.50 mV      4.28 mV
both levels, VDD             85.97 mV      18.47 mV
both levels, VSS             39.78 mV      9.56 mV
===========================  ============  ==================

VDD still misses the top's 12 mV share in the trial, at
``FILLER_337_7340`` (3,533.5, 1,285.2 um): the east end of the row piece
between the SRAM pairs, 70 um from its last stack, since the next strap
falls into the keep-out of W1 bank 1. Every rail that ends at the east core
edge ends as far from its last stack, so a geometric rule on rail ends alone
does not separate the two.

Fix
---

The check now reports such rails (doc/own_checks.rst, Static IR drop). On
``wide0`` it finds 10 stretches on the VDD rail at 1,164.24 um, the longest
264.6 um from a stack, and 4 on the VSS rail at 41.58 um, the longest
2,102.7 um, and fails.

The power grid and the floorplan must leave no rail without stacks. The
rule for the next floorplan, with the twelve SRAMs in one row along the north
edge, is:

- The grid keep-out of every macro grid in pdn.tcl
  (``define_pdn_grid -macro -halo``) is at least one row height (3.78 um)
  smaller than the keep-out that cuts the rows (``cut_rows`` in
  ``flow/common/tapcell.tcl`` and the placement blockages of
  ``flow/sic_demod/macros.tcl``), on every side where rows end at the macro.
  The outer rail of the last row then lies at least 3.78 um outside the grid
  area wherever the macro's edge falls on the row grid. With rows cut at
  10 um this is a grid keep-out of 6 um, for the SRAMs and for the
  partitions alike. It applies to the rows under the SRAM row and to the
  rows on both sides of the partitions.
- A row piece between two macros (the centre gap of the SRAM row, any gap
  between pairs) gets a stack of each net within one pitch of each of its
  ends, on straps that stay outside both grid keep-outs, or its rows are cut
  (a placement blockage over the gap). At a 75.6 um pitch a piece shorter
  than one pitch can miss a net's straps entirely, and the trial above shows
  that a piece whose end strap falls into the keep-out keeps a one-sided
  stretch at its end. Where the gap is narrow, the strap offset is set from
  the gap or the rows are cut.
- The routed database passes ``scripts/ir_drop.tcl`` with no rail stretch
  beyond one pitch, before the analysis figures are read.

What was run
------------

All at commit d324a8c unless stated, with the partition ``base`` (its typical
extraction ``build/signoff/user_demod.base/parasitics/typ_1p20V_25C.spef``):

- ``IR_LEVEL=user_demod IR_DB=build/orfs/results/ihp-sg13g2/user_demod/base/6_final.odb IR_SPEF=... openroad -exit -no_init -threads 1 scripts/ir_drop.tcl``,
  then ``IR_LEVEL=sic_demod IR_DB=build/orfs/results/ihp-sg13g2/sic_demod/wide0/6_final.odb IR_VIEWS=build/views/user_demod/base``
  with the same script, once with the script of c75fdc2 and once with that
  of d324a8c. The partition passes at both (5.17 mV VDD, 5.28 mV VSS, rails
  within one pitch).
- The grid trials above, and the trial database analysed as the top with
  the partition's results of d324a8c. The trial is not a layout of the
  project and was not checked for DRC.
- The rail check alone on top ``base`` for the earlier 315 mV.

The sign-off command's ir item was not run again.
