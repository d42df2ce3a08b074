Checks of our own
=================

The sign-off command judges each level alone. Four targets of the
specification span both levels or are not measured by it, so we check them
with our own scripts in ``scripts/``. Each script is run from the repository
root, prints one verdict line (``PASS`` or ``FAIL``) after a few figures, and
exits non-zero on a failure. A missing input, a report that cannot be parsed
or a tool error also ends the run with a non-zero exit, never with a pass.

Each check has a bad input in ``tests/cases/<script>_fault/`` that it must
reject.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the top with its four partitions as one
design in OpenSTA. It reads the kit's standard-cell Liberty and the two SRAM
models for one corner, the partition's final netlist and the top's final
netlist, and links the top so that every ``u_demodN`` is the partition's
netlist and not its timing model. The top's SPEF is read once and the
partition's SPEF once per instance (``read_spef -path u_demodN``). Then the
top's SDC for the mode is read with the clocks propagated, in the same way
as the sign-off run reads it (``SIGNOFF_MODE`` set to the mode).

===========================  =====================================================  ================
Variable                     Meaning                                                Default
===========================  =====================================================  ================
``FLAT_CORNER``              ``slow`` or ``fast``                                   ``slow``
``FLAT_MODE``                ``func`` or ``shift``                                  ``func``
``FLAT_TOP_RUN``             sign-off run folder of the top                         ``build/signoff/sic_demod``
``FLAT_PARTITION_RUN``       sign-off run folder of the partition                   ``build/signoff/user_demod``
``FLAT_TOP_NETLIST``         top netlist                                            ``<top run>/layout/final.v``
``FLAT_PARTITION_NETLIST``   partition netlist                                      ``<partition run>/layout/final.v``
``FLAT_TOP_SPEF``            top parasitics                                         ``<top run>/parasitics/<corner>_*.spef``
``FLAT_PARTITION_SPEF``      partition parasitics                                   ``<partition run>/parasitics/<corner>_*.spef``
===========================  =====================================================  ================

The script reports the worst slack, the total negative slack and the number
of failing endpoints for setup and for hold, with the worst path's start and
end. It fails on any negative slack. It also fails when more than 1% of the
nets have no parasitics, because a SPEF whose names do not match the netlist
would otherwise give optimistic figures. Drivers whose net reaches no load
(the tree builder's dummy loads and the SRAMs' unused ``B_DOUT`` pins, 3,276
on the routed top) carry no wire in either SPEF; they are counted and
printed apart and do not count towards that 1%. One session covers one corner and
one mode, so the full check is four runs (``func`` and ``shift`` at ``slow``
and ``fast``).

Note that the top's own port delays count from the mean clock arrival of
every register in the flat design, partitions included, so the top's port
paths can differ slightly from the top's own sign-off run.

The bad input is a hand-written partition SPEF whose one net does not exist
in the netlist (``tests/cases/flat_timing_fault/partition.spef``).

Partition budgets
-----------------

Every partition port is registered at the pin, and the partition is closed
against 55% of the period outside it each way (4.662 ns at 8.4771 ns, 22 ns
in scan shift). The top must meet the same numbers.
``scripts/check_budgets.tcl`` loads the flat design for one mode and corner
through ``flat_timing.tcl``, so it takes the same variables, and reads the
budgets from the partition's SDC of that mode
(``constraints/user_demod.<mode>.sdc``) itself. The SDC is evaluated with its
timing commands replaced by recorders, so a changed budget there is picked up
without a second copy of the number.

For each ``u_demodN`` the reference is the mean clock arrival at the
partition's registers in the flat design, measured as the sign-off SDC library
measures it (midway between early and late). The margins are:

================  ==============================================================
Check             Margin
================  ==============================================================
input setup       reference + input budget - latest arrival
output setup      top's required time - (period + reference - output budget - setup uncertainty)
input hold        earliest arrival - (reference + minimum input delay)
output hold       (reference - minimum output delay + hold uncertainty) - top's hold requirement
================  ==============================================================

An input is measured at the first cell inside the partition (the port buffer
at the pin) and an output at its driver. The partition's few picoseconds of
wire to the pin are therefore counted against the top, which is on the safe
side. The script prints the worst pin and margin of each kind per partition,
then the worst margin of the session and its verdict, and fails on any
negative margin. ``clk`` and ``rst_n`` have no budget (``rst_n`` has the
8.0 ns crossing bound instead), and neither have the ports that the mode
holds by case analysis (``scan_en`` and ``scan_mode`` in shift). Ports with
a budget but no timed path at the top, such as ``scan_en`` and ``scan_mode``
in functional mode, are listed.

The scan ports (``scan_in*``, ``scan_out*``) are judged in ``shift`` only.
The plan budgets them in that mode alone (Architecture, Interfaces: 10 ns
each way in ``shift``), and in ``func``, where sign-off holds ``scan_en``
low, their 55% budget in the partition's SDC only gives the timer a
constraint. That budget assumes a launch on the rising edge, while a chained
partition's ``scan_in`` comes from the lock-up latch behind the previous
partition's ``scan_out``, which opens on the falling edge, so the link
cannot meet both partitions' ``func`` budgets at once (on ``teco5``,
``u_demod2/scan_in[3]`` at -0.675 ns against ``u_demod1``'s
``scan_out[3]``). In ``func`` their margins are printed as ``not judged in
func`` and do not fail the session; flat timing judges those links in
``func``, and the port budgets judge them in ``shift``. This is a weakness
of the partition's ``func`` SDC that stays as it is, since the partition is
closed on it.

``BUDGETS_LIST_BELOW`` (ns) lists every judged pin whose margin lies below
it, under its partition, besides the worst of each kind. ``make
budget-hold-list`` runs the ``func`` sessions at both corners with 0.05 ns
(``BUDGET_HOLD_TARGET``) and ``scripts/budget_hold_list.py`` writes the
outputs and inputs whose hold margin lies below it into
``flow/sic_demod/budget_hold_pins.txt``, the input of a budget round of the
top's ECO chain (``flow/sic_demod/eco_budget_hold.tcl``). The generator
fails on a log without a verdict, on a line that it cannot read and on a
setup miss; the committed list is of the layout before the partition's
outline changed, and the new chain has no budget round yet, since the
generator refused its rounds ``neco1`` and ``neco2`` on an output setup
miss (runs/relayout.rst).

``make check-budgets`` runs the four sessions (``func`` and ``shift`` at
``slow`` and ``fast``), each into its own log in ``CHECKS``
(``build/checks`` unless given), prints every session's worst margin and
verdict, and only then fails if any session failed.

On the routed top ``wide0`` with the routed partition ``base`` (commit
7faac79, ``make check-budgets FLAT_PARTITION_RUN=build/signoff/user_demod.base``,
the top's netlist and extraction from its full sign-off run) every session
fails:

=====  ======  ============  ===========================  ============  ==========
Mode   Corner  Worst margin  Pin                          Check         Below zero
=====  ======  ============  ===========================  ============  ==========
func   slow    -5.478 ns     ``u_demod2/cfg_rdata[18]``   output setup  11
func   fast    -0.186 ns     ``u_demod1/bc_data[6]``      input hold    6
shift  slow    -0.241 ns     ``u_demod1/bc_data[6]``      input hold    3
shift  fast    -0.186 ns     ``u_demod1/bc_data[6]``      input hold    4
=====  ======  ============  ===========================  ============  ==========

The last column counts the worst margins below zero among the sixteen of a
session (four kinds in each of four partitions). At the fast corner the hold
margins of ``bc_data[6]`` (``u_demod1``), ``pass_num[3]`` (``u_demod2``),
``scan_in[3]`` (``u_demod0``) and ``scan_out[1]`` (``u_demod3``) fail in
both modes, and in functional mode the setup of ``scan_in[2]`` and
``scan_in[3]`` into ``u_demod1`` and ``u_demod2`` (-0.037 and -0.178 ns). The
shift sessions meet every setup budget, with at least 0.686 ns.

The bad input is a partition SDC whose budgets are cut to 1% of the period
(``tests/cases/check_budgets_fault/user_demod.func.sdc``, given by
``BUDGETS_SDC``, in functional mode at the slow corner).

Outline
-------

``scripts/check_outline.tcl`` reads the partition's floorplan database and
the top's placed database (``OUTLINE_PARTITION`` and ``OUTLINE_TOP``, by
default the flow's ``2_floorplan.odb`` and ``3_place.odb``).

The partition's utilization is the area of its standard cells, without fill,
tap and antenna diode cells, plus the context SRAM, over the core area, taken
in the floorplan after the scan flops have replaced the plain ones. This is
the figure the outline is sized for, and it must be within one point of 54%.
Repair buffers, the clock tree and hold buffers are added later and are not
part of the target; the floorplan check reports the placed figure.

At the top, the channel between neighbouring partitions is the gap between
their placed boxes, and it must be at most 50 um. The partitions must lie from
west to east in the order ``u_demod0`` to ``u_demod3``, must not overlap and
must share an edge.

The bad input is a hand-written DEF of the top with the partitions 60 um apart
(``tests/cases/check_outline_fault/sic_demod.def``). A DEF given as
``OUTLINE_TOP`` is read with the kit's LEF and the partition's abstract.

Static IR drop
--------------

The 3% limit (36 mV at 1.2 V) is shared between the levels because their
drops add: 2.0% (24 mV) in the partition and 1.0% (12 mV) at the top. The
shares are read from each level's locked limits (``ir_drop_pct``).
``scripts/ir_drop.tcl`` runs OpenROAD's PSM on one level's final database
(``IR_LEVEL``, ``IR_DB``) for VDD and VSS.

The current comes from the power of the typical corner (1.20 V, 25 C), with
the inputs toggling at 0.1 per cycle, the activity propagated through the
logic and the clocks at full rate. The typical SPEF is used where it exists
and a placement estimate of the wires otherwise, and the output says which.
PSM puts the voltage sources on the grid nodes under the level's supply pins,
which are full-length straps on TopMetal1 in the partition and on TopMetal2 at
the top. The script writes the spice deck of each rail and checks that every
source lies on a supply pin.

Before the analysis the script checks the Metal1 rails of both nets. pdngen
leaves out a rail's via stack up to the straps where the stack would reach
into a macro grid's keep-out, without a message, and the rail is then fed
along its own Metal1. For every rail the script finds the stacks from
Metal1 and fails when a point of the rail lies further from a stack than one
strap pitch, taken as the commonest spacing of the stacks along the rails
(75.6 um at both levels). It prints the worst stretches with the number of
cells along them. A DEF given as ``IR_DB`` is read with the kit's LEF and
gets this rail check alone, since a hand-written DEF has no cells to draw
current.

The partition is run first. It leaves its power and worst drops in
``user_demod.txt`` of the results folder (``IR_RESULTS``, by default
``build/checks/ir_drop``). The top's timing views of the
partition carry no power, so the top's run gives each ``u_demodN`` the
partition's power (``set_pdnsim_inst_power``), drawn through its supply pins.
It then checks the sum of both levels' worst drops on each rail against
36 mV. Without the partition's results the top's run fails.

There are two bad inputs. A limits file cuts the partition's share to 0.1%
(``tests/cases/ir_drop_fault/user_demod.limits.toml``, given by
``IR_LIMITS``), and its run writes to a folder of its own, so the partition's
results for the top are left alone. A hand-written DEF of three rails
(``tests/cases/ir_drop_rail_fault/user_demod.def``) has a VSS rail without
stacks from 151.2 to 529.2 um, which the rail check must report as 189 um
from the nearest stack.

On the routed top ``wide0`` with the partition ``base`` (the partition's
typical extraction from its own sign-off run, ``IR_VIEWS`` set to the views
of ``base``) the rail check found two rails cut off at a keep-out edge, the
cause of the spots of 80.8 mV on VDD and 34.5 mV on VSS that the script had
read before. The rail check does not change the analysis, so the figures of
commit c75fdc2 and commit d324a8c are the same. The third column is the same
layout with its grid rebuilt by ``flow/sic_demod/pdn.tcl`` at a grid
keep-out of 6 um instead of 10 um, a trial database that was analysed and
not routed again (runs/top_ir_rails.rst).

==========================  ===========  ===========  ========================
Figure                      c75fdc2      d324a8c      grid keep-out 6 um
==========================  ===========  ===========  ========================
partition, VDD / VSS        5.17 / 5.28  5.17 / 5.28  (from d324a8c)
top, VDD                    80.80 mV     80.80 mV     13.30 mV
top, VSS                    34.50 mV     34.50 mV     4.28 mV
both levels, VDD            85.97 mV     85.97 mV     18.47 mV
both levels, VSS            39.78 mV     39.78 mV     9.56 mV
rail stretches, VDD / VSS   not checked  10 / 4       0 / 0
verdict of the top          FAIL         FAIL         FAIL (VDD 13.30 mV)
==========================  ===========  ===========  ========================

The partition's figures are in mV, and its rails pass the check. The
sign-off command's ir item read 6.38 mV (VDD) and 6.13 mV (VSS) on the same
top.

DRC markers of the top
----------------------

``scripts/check_drc_markers.py`` (``make check-drc-markers``) stands in for
the sign-off drc item of the top while that item counts markers that lie in
the kit's own SRAM layout (signoff/pending, ``sic_demod:drc``). The sign-off
run takes the kit's SRAMs as black boxes where a level places them itself,
so the partition's own run reads no shape inside its context SRAM and its
drc item passes. At the top it reads the partition's GDS with the context
SRAM inside, and the kit's deck gives 1,024 ``metal1_pin_Offgrid`` markers
in each copy of ``RM_IHPSG13_1P_256x64_c2_bm_bist``: the same count that the
deck gives on the kit's GDS of that SRAM alone.

The script reads the GDS that the run checked and the run's marker
databases (``front``, ``back`` and ``wells``; the extra rules are not run on
the top, signoff/sic_demod.toml). It finds every placement of a kit SRAM
(``RM_IHPSG13_1P_*`` or ``RM_IHPSG13_2P_*``) through the hierarchy and fails
on any marker that does not lie wholly inside one of them. It also fails on
a marker database it cannot read, on a marker value it cannot parse and when
no database is given. It does not judge the markers inside the SRAMs: that
layout is the kit's.

The bad input is a marker database with one marker inside a context SRAM
and one on the merge band (``tests/cases/drc_markers_fault/outside.lyrdb``);
the check must find the second outside.

Since signoff 1.6 the run's ``checked.gds`` holds no kit SRAM cell (on
``teco5`` at c9de5f5: 55 cells, none named ``RM_IHPSG13_*``), the drc item
passes at the top with 0 markers (3 of 3), and the row ``sic_demod:drc`` has
left signoff/pending. The check then finds no SRAM placement and no marker
in that run and passes on 0 markers. Its fault case therefore reads the
top's own final GDS (``TOP_FINAL``'s ``6_final.gds``, with all 16 SRAM
placements at the same coordinates) in place of ``checked.gds``: there it
places the first marker inside ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
fails on the second ("1 of 2 markers outside").

Antennas across the partitions' edges
-------------------------------------

The partition's abstract carries no antenna values, so the flow's
check_antennas and the sign-off antenna item at the top pass nets that end
on a partition's input gates however long their top-level wire is. The
kit's own ``antenna.drc`` does not catch them either: it takes a net as
protected when any diode joins it, even one that only a higher metal
reaches. ``scripts/antenna_strict.sh`` (``make check-antenna-strict``) runs
a copy of the kit's deck, made in build/ at run time by the three edits
that the sign-off command's notes give for IHP SG13G2, on the top's GDS with
the partitions in it: a layer's area counts only while no diode of more than
0.16 um2 joins the net up to that layer. The script checks that each edit
took, and then reads the marker database: an ``Ant.b`` marker fails when the
net's cumulative metal ratio up to the marker's layer exceeds 220 (the rule
is 200; those notes let a ratio up to 220 stand), and a marker of any other
rule fails outright. A missing or unreadable report, or a marker without its
ratios, fails too.

The bad input is written at run time by
``tests/cases/antenna_strict_fault/make_gds.py``: one gate with a
12 x 12 um Metal1 plate and no diode (a ratio of 1,384) and one with a
1 x 1 um plate. ``make check-own-faults`` requires the check to fail and to
name the first gate's ratio.

Layout pictures
---------------

The pictures are not a check, but they come from the same databases.
``scripts/layout_picture.tcl`` writes a level's outline, its macros, every
standard cell with the first level of its hierarchical name, and the routed
wires of the broadcast and regeneration nets (found by name, and through up
to two of the flow's buffers). ``scripts/layout_picture.py`` draws them with
the macros labelled, the cells as a density coloured by module and the buses
in colour, and leaves out the supply grid. It stops on a line of the dump
that it cannot parse and on a level for which it has no module groups.
``make pictures`` draws the placed levels and ``make picture-routed`` the
routed ones, into ``PICTURE_DIR`` (``runs`` unless given). On ``wide0`` and
``base`` (``make picture-routed FLOW_VARIANT=wide0 PARTITION_VARIANT=base``)
the top came out at 1,600 by 369 pixels and 125 kB.

Status
------

The figures in the README come from the final databases: flat timing, the
port budgets and the top's IR drop last ran on the routed top ``wide0``
with the routed partition ``base``, and the DRC marker check on the DRC
databases of the full sign-off run of ``wide0`` (runs/top_signoff.rst).
The scan shift simulation, the four-state check, the outline check and
``make check-own-faults`` last ran on ``base`` of both levels, apart from
the marker check's bad input, which was run on its own
(runs/top_signoff.rst), and the bad inputs of the port budgets and of the
IR check, which were run on their own (port budgets at commit 7faac79, IR
at d324a8c and e6c2c31) and failed as they must (the port budgets' worst margin -10.056 ns, the IR check's partition
share and its rail stretch of 189 um).

ECO share
---------

The requirements allow an ECO to change at most 3% of the partition's
instances. ``scripts/check_eco_share.tcl`` (``make check-eco-share``) reads the
start database (``ECO_SHARE_START``) and the ECO's result
(``ECO_SHARE_RESULT``) side by side and compares every instance by name. A
cell counts once when it was added, removed, resized (another master) or
moved (another place or orientation). Fill cells are left out on both sides,
because the ECO takes them out where its cells go and fills again after
routing. The check fails above 3% of the start's instances, and also when
either database is missing or unreadable, when the start has no cells, or
when the result equals the start.

Its bad input is ``tests/cases/check_eco_share_fault/oversized.patch``, a 32
by 32 bit product of the two halves of ``rd_q`` in place of the weight. ``make
check-eco-share-fault`` (part of ``make check-own-faults``) maps it with the
ECO's own synthesis script and inserts it into the start database with the
ECO's own insertion script (``insert.tcl`` there), unrouted, then runs the
check, which must fail. On the routed partition of variant base it printed::

   start instances  72523 (fill cells left out)
   added            5174
   changed          5174, 7.134% of the start (limit 3.0%)
   check_eco_share: FAIL (5174 cells changed, 7.134% of 72523, over 3.0%)
