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
``FLAT_TOP_NETLIST``         top netlist                                            ``build/signoff/sic_demod/layout/final.v``
``FLAT_PARTITION_NETLIST``   partition netlist                                      ``build/signoff/user_demod/layout/final.v``
``FLAT_TOP_SPEF``            top parasitics                                         ``build/signoff/sic_demod/parasitics/<corner>.spef``
``FLAT_PARTITION_SPEF``      partition parasitics                                   ``build/signoff/user_demod/parasitics/<corner>.spef``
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
against 55% of the period outside it each way (4.662 ns at 8.4771 ns). The
top must meet the same numbers. ``scripts/check_budgets.tcl`` loads the flat
design in functional mode through ``flat_timing.tcl``, so it takes the same
variables, and reads the budgets from ``constraints/user_demod.func.sdc``
itself. The SDC is evaluated with its timing commands replaced by recorders,
so a changed budget there is picked up without a second copy of the number.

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
side. The script prints the worst pin and margin of each kind per partition
and fails on any negative margin. ``clk`` and ``rst_n`` have no budget
(``rst_n`` has the 8.0 ns crossing bound instead). Ports with no timed path
in functional mode, such as the scan pins while ``scan_en`` is held low, are
listed.

The bad input is a partition SDC whose budgets are cut to 1% of the period
(``tests/cases/check_budgets_fault/user_demod.func.sdc``, given by
``BUDGETS_SDC``).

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

The partition is run first. It leaves its power and worst drops in
``build/checks/ir_drop/user_demod.txt``. The top's timing views of the
partition carry no power, so the top's run gives each ``u_demodN`` the
partition's power (``set_pdnsim_inst_power``), drawn through its supply pins.
It then checks the sum of both levels' worst drops on each rail against
36 mV. Without the partition's results the top's run fails.

The bad input is a limits file that cuts the partition's share to 0.1%
(``tests/cases/ir_drop_fault/user_demod.limits.toml``, given by
``IR_LIMITS``). Its run writes to a folder of its own (``IR_RESULTS``), so the
partition's results for the top are left alone.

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

Status
------

The figures in the README come from the final databases: flat timing, the
port budgets and the top's IR drop last ran on the routed top ``wide0``
with the routed partition ``base``, and the DRC marker check on the DRC
databases of the full sign-off run of ``wide0`` (runs/top_signoff.rst).
The scan shift simulation, the four-state check, the outline check and
``make check-own-faults`` last ran on ``base`` of both levels, apart from
the marker check's bad input, which was run on its own
(runs/top_signoff.rst).
