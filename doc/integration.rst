=================
Integration notes
=================

``sic_demod`` is a hard block that demodulates and cancels the reverse link of
one two-antenna sector-carrier, and the channel-card ASIC places three of
them. It is delivered as a routed block with four hardened ``user_demod``
partitions inside, in IHP SG13G2. The specification describes the function
and the interface specification the ports and registers. These notes cover
what the chip team needs to place, connect, time and bring up the block, and
which views we hand over.


Instantiation
=============

The chip instantiates ``sic_demod`` as a hard macro, once for each
sector-carrier. Its netlist, abstract and timing models carry the same name,
and every port must be connected. In the chip's RTL an instance looks like
this (the names outside the parentheses are the block's):

.. code-block:: systemverilog

   sic_demod u_sic_demod0 (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .reg_clk    (reg_clk),
     .reg_rst_n  (reg_rst_n),
     .fe_valid   (fe0_valid),
     .fe_strobe  (fe0_strobe),
     .fe_data    (fe0_data),
     .dec_valid  (dec0_valid),
     .dec_data   (dec0_data),
     .dec_tag    (dec0_tag),
     .dec_ready  (dec0_ready),
     .reg_req    (reg0_req),
     .reg_we     (reg0_we),
     .reg_addr   (reg0_addr),
     .reg_wdata  (reg0_wdata),
     .reg_ack    (reg0_ack),
     .reg_rdata  (reg0_rdata),
     .bist_start (bist_start),
     .bist_done  (bist0_done),
     .bist_fail  (bist0_fail),
     .scan_en    (scan_en),
     .scan_mode  (scan_mode),
     .scan_in    (scan0_in),
     .scan_out   (scan0_out)
   );

The block was placed, routed and checked in orientation R0 only, with the
front end to the north and the decoder to the south. The four partitions
``u_demod0`` to ``u_demod3`` exist only inside the block. Their views come
with it because the block's netlist instantiates ``user_demod`` as a cell, so
chip-level LVS and any timing run that reads the netlist need the partition's
netlist as well.

The block is 8,458.56 x 1,690.92 um (14.30 mm2), the size of the routed top
of ``make signoff`` at 75f7478 in the README. A partition is 2,079.6 x
1,043.28 um, as in the abstract that ``make handoff`` wrote from the routed
partition ``base`` at a173c9d.


Pins
====

Every pin of the block sits in one of three groups. The spans are those of
the pin script (flow/sic_demod/pins.tcl). Pins on the north and south edges
are on Metal2 and Metal4, and pins on the west edge on Metal3 and Metal5.

=====================================================  =========================================
Pins                                                   Place
=====================================================  =========================================
``fe_valid``, ``fe_strobe``, ``fe_data[31:0]``,        north edge, 80 um at the centre
``clk``
``dec_valid``, ``dec_data[31:0]``, ``dec_tag[7:0]``,   south edge, 80 um at the centre
``dec_ready``
``reg_``, ``reg_clk``, ``reg_rst_n``, ``rst_n``,       west edge, 300 um centred on the channel
``bist_``, ``scan_``                                   between the SRAM row and the partitions
=====================================================  =========================================

The partition's pins follow its own pin script (flow/user_demod/pins.tcl).
The top connects to them, and the chip never does.

===================================================  ===========================================
Pins                                                 Place
===================================================  ===========================================
``bc_``, ``rg_``, ``pass_``, ``cfg_``, ``pw_``,      north edge, 160 um at the centre, inside the
``bist_``, ``clk``, ``rst_n``, ``scan_en``,          drop gap that the top leaves above each
``scan_mode``                                        partition
``sym_``                                             south edge, 100 um east of the context SRAM
``scan_in[3:0]``                                     west edge, 40 um at the centre
``scan_out[3:0]``                                    east edge, 40 um at the centre
===================================================  ===========================================


Port budgets
============

Each budget is the time outside the block, measured from the mean clock
arrival at the block's registers, with an sg13g2_buf_2 driving every input
and 20 fF on every output. The minimum input and output delay is 0 ns on
every port, measured the same way. Every top input except
``dec_ready`` goes straight into a register and every output comes from one,
so each boundary path is a single arc to or from a port register in the
timing models. ``dec_ready`` drives the enable of the decoder link's output
register.

==========================================  ===========  ==================  ==================
Ports                                       Clock        ``func``            ``shift``
==========================================  ===========  ==================  ==================
``fe_valid``, ``fe_strobe``, ``fe_data``    ``clk``      3.4 ns in           3.4 ns in
``dec_ready``                               ``clk``      3.8 ns in           3.8 ns in
``dec_valid``, ``dec_data``, ``dec_tag``    ``clk``      3.8 ns out          3.8 ns out
``bist_start``                              ``clk``      3.4 ns in           3.4 ns in
``bist_done``, ``bist_fail``                ``clk``      3.8 ns out          3.8 ns out
``scan_in[3:0]``                            ``clk``      3.4 ns in           10 ns in
``scan_out[3:0]``                           ``clk``      3.8 ns out          10 ns out
``scan_en``, ``scan_mode``                  ``clk``      held at 0           held at 1
``reg_req``, ``reg_we``, ``reg_addr``,      ``reg_clk``  10 ns in            10 ns in
``reg_wdata``
``reg_ack``, ``reg_rdata``                  ``reg_clk``  10 ns out           10 ns out
``scan_in[4]``                              ``reg_clk``  3.4 ns in           10 ns in
``scan_out[4]``                             ``reg_clk``  3.8 ns out          10 ns out
``rst_n``, ``reg_rst_n``                    none         8.0 ns to every     8.0 ns to every
                                                         reset pin           reset pin
==========================================  ===========  ==================  ==================

The resets are asynchronous, so they have a bound on their delay to the
reset pins instead of a capture edge, and no hold check. In ``shift``, where
``scan_mode`` takes the resets past the synchronizers, the partitions use 3.2
ns of the 8.0 ns from their ``rst_n`` pin to their last reset pin, and the
top brings ``rst_n`` to their pins within the other 4.8 ns.

Inside the block each partition port has 55% of the period outside the
partition each way, which is 4.662 ns in ``func`` and 22.0 ns in ``shift``.
Only ``scan_out`` differs, because its lock-up latch launches it on the
falling edge: it gets 2.5 ns in ``func`` and 16.0 ns in ``shift``. These
budgets matter to the chip only as the record behind the partition's timing
models and the flat timing check of both levels.


Clocks and resets
=================

======================  =============  ===============  ====================================
Pin                     Edge           Mode ``func``    Mode ``shift``
======================  =============  ===============  ====================================
``clk``                 north, centre  117.9648 MHz     25 MHz
``reg_clk``             west           50 MHz           25 MHz
``rst_n``               west           asynchronous     asynchronous, direct (bypass)
``reg_rst_n``           west           asynchronous     asynchronous, direct (bypass)
======================  =============  ===============  ====================================

``reg_clk`` is asynchronous to ``clk``. Both clocks must run whenever a reset
is released, because each reset is released through flops in its own clock
domain, four for ``rst_n`` (a synchronizer and two retiming flops) and two for
``reg_rst_n``. The resets can be driven from any source and at any time, and
they may be asserted separately. The interface specification, section Resets of
one domain, gives what each does alone. At power-up both are asserted until
both clocks run.

The block's clock tree starts at the ``clk`` pin. The chip should deliver
``clk`` to that pin with the uncertainty of the block's SDC (0.25 ns setup,
0.05 ns hold) and ``reg_clk`` with 0.6 ns setup and 0.05 ns hold. Neither clock
is divided inside the block. The timing models give each clock pin the
insertion delay of the block's own tree (``min_clock_tree_path`` and
``max_clock_tree_path``), so the chip's tree can balance the block against
its other sinks from the models alone. The figures below are of the layouts
before the partition's outline changed, which this commit's flow no longer
builds (README, What is signed off and what is open); the new layouts have
not been handed off yet, and the new partition ``eco5``'s sign-off run puts
its ``clk`` registers 2.78 ns after the pin at the slow corner
(runs/relayout.rst). In the models that ``make handoff``
wrote from the final layouts at commit 966771c, the partition ``eco5``'s
slow model gives its ``clk`` pin 1.97 to 2.72 ns. The top ``meco5``'s slow
model gives its ``clk`` pin 1.52 to 5.18 ns (typical 1.05 to 3.37 ns, fast
0.74 to 2.36 ns) and its ``reg_clk`` pin 0.68 to 0.75 ns (typical 0.44 to
0.48, fast 0.31 to 0.33). The top's ``clk`` registers are clocked 4.94 ns
after the pin on average at the slow corner, 3.15 ns typical and 2.15 ns
fast, in the sign-off command's timing of ``meco5`` (runs/mended_rtl.rst).

The partition's tree is built by the flow's tree builder after
``flow/common/clock_tree.tcl`` has moved each clock gate to its registers,
and ``flow/common/clock_fanout.tcl`` splits the root buffers of small gated
clocks. At the top the builder takes the whole ``clk`` network from the pin,
with each partition's clock pin as a sink at its view's insertion delay and
repeaters 600 um apart, and the top's first ECO step
(``flow/sic_demod/eco_clock.tcl``) adds repeaters towards sinks with slow
clock edges. The specification, section Clock trees, gives the reasons.


Supplies and the chip's grid
============================

Everything runs from one 1.2 V supply. The block has two supply pins,
``VDD`` and ``VSS``, and the SRAMs' ``VDD!`` and ``VDDARRAY!`` are both on
``VDD`` and ``VSS!`` on ``VSS``.

The block routes signals up to TopMetal1. Its grid has TopMetal1 and
TopMetal2 straps at a 75.6 um pitch, 13.6 um from the core edge, and a core
ring on TopMetal2 and TopMetal1 in the margin, 4 um off the core. The supply
pins are the TopMetal2 straps, 4.0 um wide, and the ring's TopMetal2 sides
(flow/sic_demod/pdn.tcl). The straps run across the whole width of the
block. TopMetal2 is the kit's top metal, so the chip's grid joins the block on
that layer, either where the chip's own TopMetal2 straps meet the block's
straps at its west and east edges or where the chip's supply connections land
on them. The abstract obstructs Metal1 to TopMetal2 over the whole block, as
the abstract of the top trial ``rep`` shows (What has been run and what is
open), so no other chip wire may cross it.

Inside, each partition has its own grid of TopMetal1 straps over the Metal1
rails, with Metal5 straps over its context SRAM, and its supply pins are the
TopMetal1 straps (2.2 um wide, same pitch and offset). The top joins them
with TopVia2 wherever its TopMetal2 straps cross them, and puts Metal5 straps
over the residual SRAMs' Metal4 supply pins.

The block's static IR drop is budgeted at 1.0% (12 mV) at the top level and
2.0% (24 mV) inside a partition, 3% (36 mV) in all from its supply pins. The
sign-off command and the own IR check (scripts/ir_drop.tcl) measure it on the
routed levels, and the README gives the latest figures and the runs that made
them. The chip's grid adds its own drop up to those pins, which the chip
budgets separately.


Register map
============

The register port takes a 16-bit address of 32-bit words and decodes it in
full, so the chip's register bus must give the block a region of 64 K words
(256 KB) at any base aligned to that size. A byte address of
``base + 4 * reg_addr`` is the usual mapping. Block registers sit at word
addresses 0x0000 to 0x0008 and the partitions' context memories at 0x1000 to
0x1FFF. The three blocks of the ASIC need three regions. ``ID`` reads
0x51C00001 in every block.


Scan
====

The block has five scan chains. The lengths are those of the scan shift run
on the placed databases (Testbench runs and own simulations, Results).

=======  ===========  ===================================================  ================
Chain    Clock        Path                                                 Length
=======  ===========  ===================================================  ================
0 to 3   ``clk``      ``scan_in[k]``, chain ``k`` of ``u_demod0`` to       11,275 to 11,279
                      ``u_demod3``, the top's ``clk`` flops,
                      ``scan_out[k]``
4        ``reg_clk``  the ``reg_clk`` flops                                87
=======  ===========  ===================================================  ================

Every partition chain ends in a lock-up latch, so the chains can be shifted
with the partitions' own clock latencies, and the latch adds no shift cycle.
Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` at 1 connects the reset pins straight to the flops (the
synchronizers and retiming flops are bypassed), and ``scan_en`` at 1 opens every clock gate. In functional use both
must be tied to 0.


BIST
====

A one-cycle pulse on ``bist_start`` (in ``clk``) starts a March C- test of all
16 SRAMs. ``bist_done`` rises when it ends and stays high until the next
``bist_start``. The test takes about 5,130 cycles (44 us), plus the time a
partition waits for a context access or burst in progress. ``bist_fail`` is
valid while ``bist_done`` is high, and a failure also sets
``STATUS.BIST_FAIL``.

Start the test with ``CTRL.ENABLE`` at 0 and no passes running
(``PASS_STATE`` busy at 0). A test started during passes ends them as a core
reset would, without setting ``STATUS.STOPPED``. During the test front-end
words are ignored and register accesses to the context memories wait until it
ends.

The test leaves every word of every SRAM at 0 and clears every
valid flag and rank entry. After it, software must:

#. rewrite W0, W1 and W2 of every user of every partition, and words 240 to
   255 where it keeps data there,
#. load the system time with ``TIME_LC_LO``, ``TIME_LC_HI``, ``TIME_PN`` and
   ``TIME_LOAD`` before the next strobe, because the test restarts the
   window count and the system time as a core reset does,
#. set ``CTRL.ENABLE`` again.

The hardware words W3 to W9 need no rewrite, because the cleared flags keep
the block from using them until they have been written by a pass.


Bring-up and software rules
===========================

After reset the block drops front-end words until the first strobe and runs
no passes until ``CTRL.ENABLE`` is set. A typical start writes the software
words of every user, sets the system time if needed, sets ``CTRL.ENABLE`` and
then lets the front end send its first strobe.

Software keeps to three rules.

* To change a user's long-code mask, write the high half of W0 with the user
  enable clear, then the low half, then the high half with the enable set. A
  pass between two half writes would otherwise use a mixed mask.
* A user whose passes lapse for four or more windows in a row (for example
  while ``CTRL.ENABLE`` is 0, or after repeated short or stopped windows) must
  be disabled and enabled again before its next pass, so that its symbol index
  restarts.
* Writes to W3 to W9 are ignored, and those words are read only for
  diagnosis.

``STATUS`` reports stopped, overrun and short windows. At the service rate
none of them should occur, and a stopped window means that the passes took
longer than a window, for example behind a decoder that stalls for long
spells.


Hand-off views
==============

``make handoff`` writes every view of both levels from their routed
databases, before and after the weight ECO, under ``build/handoff/``. None of
them is kept in the repository. The target reads the databases and builds
none. Each run empties ``build/handoff/`` first and ends with
``MANIFEST.txt``, which lists every file with its size, the database it came
from and the commit of the checkout that wrote it (with ``+changes`` when
the checkout had uncommitted edits).

Views come in four sets, one folder each.

=====================  ======================================  ==========================================
Set                    Database                                Selected by
=====================  ======================================  ==========================================
``frozen/user_demod``  ``user_demod/eco5/6_final.odb``         ``HANDOFF_PARTITION_ROOT``,
                                                               ``HANDOFF_PARTITION`` (``PARTITION_FINAL``)
``weight/user_demod``  ``user_demod/weco/6_final.odb``         ``HANDOFF_PARTITION_ROOT``,
                                                               ``HANDOFF_PARTITION_ECO`` (``WEIGHT_VARIANT``)
``frozen/sic_demod``   ``sic_demod/meco5/6_final.odb``         ``HANDOFF_TOP_ROOT``, ``HANDOFF_TOP``
``weight/sic_demod``   ``sic_demod/weco/6_final.odb``          ``HANDOFF_TOP_ROOT``, ``HANDOFF_TOP_ECO``
=====================  ======================================  ==========================================

The databases are named relative to ``build/orfs/results/ihp-sg13g2/``,
which the two root variables point at by default. A set whose database or
GDS is missing stops the target before any work, with a message that names
the file and the variables, unless ``HANDOFF_LEAVE_OUT`` names the set. The
manifest then lists the set as left out. A top set also needs the
partition set of the same kind, because the top's timing models read the
partition's. For example, this writes both partition sets from another
build and leaves the tops out:

.. code-block:: sh

   make handoff HANDOFF_PARTITION_ROOT=/path/to/build/orfs/results/ihp-sg13g2/user_demod \
     HANDOFF_LEAVE_OUT="frozen/sic_demod weight/sic_demod"

Each set holds the views below, named after its level (here the partition).
``HANDOFF_SESSIONS`` (3) openroad sessions of one thread each run at once.

=============================  =====================================================================
File                           Content and how it is made
=============================  =====================================================================
``user_demod.gds``             copy of the flow's ``6_final.gds``, with the SRAMs (and at the top,
                               the partitions) merged in
``user_demod.lef``             abstract with pins, supply pins and obstructions
                               (``write_abstract_lef -bloat_occupied_layers``)
``user_demod_slow.lib``,       timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
``_typ.lib``, ``_fast.lib``    fast (1.32 V), one openroad session per corner
                               (``write_timing_model``), each on its corner's SPEF
``user_demod.v``               netlist without supply pins (``write_verilog``)
``user_demod.pg.v``            netlist with ``VDD`` and ``VSS`` on every cell
                               (``write_verilog -include_pwr_gnd``), for LVS
``user_demod_slow.spef``,      parasitics per corner
``_typ.spef``, ``_fast.spef``
``user_demod.func.sdc``,       constraints per mode, as sign-off reads them on the layout
``user_demod.shift.sdc``
=============================  =====================================================================

Both netlists leave out the fill cells, which have no signal pin and no
devices, as the sign-off command's netlists do. The names are flat, so a
slash is part of an instance or net name. In the netlists such names are
escaped identifiers, and the SPEF files use ``|`` as their divider for the
same reason.

The SPEF of a corner is the sign-off extraction when a run under
``build/signoff/`` (``HANDOFF_SIGNOFF``) read the same database and its three
corner files are newer than the database. Otherwise the target extracts the
layout itself with the kit's OpenRCX rules and gives the result the via
resistance, divider and capacitance spread (12% up at slow, 12% down at fast,
written as ``*C_UNIT``) that sign-off uses. On the partition ``base`` both
ways gave the same parasitics and byte-identical Liberty files. Each timing
model and SDC session holds the SPEF to the netlist: if more than 1% of the
nets that have a load come out without parasitics, the session fails.

The Liberty models are written without the clock ports' driving cells,
because the model writer would add the driver to every arc (the SDCs leave
them out when ``WRITE_VIEWS`` is set). The kit's fast Liberty for the
standard cells is at -40 C and the one for the SRAMs at -55 C. We use the two
together as the fast corner, because the kit has no pair at one
temperature. Hold is signed off at the slow and fast corners.

The SDC of a mode is the committed constraint file
(constraints/LEVEL.MODE.sdc) read in the sign-off's way on the final layout
and written back by ``write_sdc``. Port delays then name the register clock
pin nearest the mean arrival as their ``-reference_pin``, and the file needs
none of the project's Tcl. The flow's own views of the partition, which the
top is built on, come from ``make user_demod-views`` (flow/scripts/write_views.tcl)
under ``build/views/`` and are not part of the hand-off.


Views before and after the weight ECO
-------------------------------------

The supplemental weight (interface specification, Supplemental weight) is
built as an ECO on the closed partition, so there are two sets of partition
views. The frozen set comes from the partition's final variant
(``PARTITION_FINAL``, eco5) and is what ``make signoff`` rebuilds from the
frozen RTL. The changed set comes from variant ``weco``, which ``make
user_demod-weco`` writes from that database with the patch
``eco/supp_weight.patch`` applied to a copy of the RTL under ``build/eco/rtl``.

========================  =======================================  ==========================================
Item                      Before (``eco5``)                        After (``weco``)
========================  =======================================  ==========================================
RTL                       ``rtl/``                                 ``build/eco/rtl`` (``make eco-rtl``)
Database, netlist, GDS    ``results/.../user_demod/eco5``          ``results/.../user_demod/weco``
Hand-off set              ``build/handoff/frozen``                 ``build/handoff/weight``
Sign-off configuration    ``signoff/user_demod.toml``              ``signoff/user_demod_eco.toml``
Bench cases               ``tests/cases``                          ``tests/cases/eco``
========================  =======================================  ==========================================

Outline, pins, pin order, placement of every start cell and the clock tree are
the same in both sets, and the ECO's configuration holds them in its
``[frozen]`` table, so the top's floorplan, pin assignment and power grid take
the changed partition without change. ``make handoff`` compares the two
abstracts of each level and says in the manifest whether they are the same.
The Liberty, netlist, SPEF and GDS change. The top is timed again on the
changed partition's views (``make user_demod-views`` with
``PARTITION_VARIANT=weco`` ``VIEW_STAGE=6_final``), and the top built on them
is the set ``weight/sic_demod``, which ``make sic_demod-weco`` builds as the
variant ``weco`` (``HANDOFF_TOP_ECO``): a copy of the closed top's database
(``TOP_FINAL``) with its GDS merged again around the changed partition's.

Software must write ``w`` = 8 into W1[51:48] of every user for the behaviour
of the frozen design. A user whose word still holds 0 there, as the frozen
software writes it, loses its supplemental cancellation.


What has been run and what is open
==================================

Both levels are being laid out again on the partition's new outline
(runs/relayout.rst): the new partition ``eco5`` is signed off, the weight
ECO on it is being built again and the top is in its ECO chain, so no set
of the new layouts has been handed off. The rest of this section is of the
layouts before that change, which this commit's flow no longer builds.

The RTL was changed at both levels after the runs below (runs/mended_rtl.rst).
Both levels are laid out again from it: the partition (``eco5`` and
``weco``, both SIGNOFF PASS) and the top through its ECO chain to
``meco5``. ``make handoff`` wrote all four sets from these layouts at
commit 966771c, 50 files in about 8 minutes with two sessions
(MANIFEST.txt), each SPEF the sign-off extraction of its own database: the
partition sets from the sign-off runs of ``eco5`` and ``weco``, the top's
from the full sign-off runs of ``meco5`` and of the top on ``weco``. The
LEF of the weight set equals the frozen one's at both levels.

The partition's port budgets fail against ``meco5`` on the partitions'
output hold, in both modes at both corners (``make check-budgets``, worst
``u_demod0`` ``pw_user[3]`` -0.485 ns slow and -0.202 ns fast), while flat
timing across both levels meets hold on the same paths (``make
check-flat``, PASS in both modes at both corners). A reader who times the
top on the partition's models alone sees those misses. The scan ports are
judged in ``shift`` only, where the plan budgets them (doc/own_checks.rst).

Before that:
``make handoff`` has run on the databases of the build started at 8d1824c,
where eco5, weco and the top of ``make signoff`` did not exist yet. At a173c9d
both partition sets were pointed at ``base`` (``HANDOFF_PARTITION=base
HANDOFF_PARTITION_ECO=base``). At fb26b5e they were pointed at the ECO rounds
``eco3`` and ``eco4``, and each set found the sign-off extraction of its own
database among the three runs under ``build/signoff/``. At 52bcfbb the frozen
sets were ``base`` and the routed top trial ``rep`` (``HANDOFF_TOP=rep``),
which was built on the views of ``base`` after its clock tree, with the
weight sets left out. A partition set took about 50 s with three sessions,
and the top's set about a minute.

==========================  ==============  ==============  ==================================================
View                        ``base``        Top ``rep``     Note
==========================  ==============  ==============  ==================================================
GDS                         93.0 MB         191.7 MB
LEF                         54 kB           30 kB           2,079.6 x 1,043.28 um and 8,458.56 x 1,690.92 um
Liberty, each corner        266 kB          140 kB
Netlist, without and with   14.1, 16.3 MB   6.9, 8.3 MB
supply pins
SPEF, each corner           77.3 MB         65.4 MB         the sign-off extraction in both, and a second run
                                                            on ``base`` with ``HANDOFF_SIGNOFF`` pointing
                                                            nowhere extracted the same values
SDC, ``func`` and           143 kB each     76 kB each
``shift``
==========================  ==============  ==============  ==================================================

As a reader's check we timed each handed-off partition netlist with its slow
SPEF and ``func`` SDC in ``sta``, with only the kit's Liberty files besides.

=========  ===============  ==============  ===============================================
Database   Setup, slow      Hold, slow      README, on sign-off's extraction
=========  ===============  ==============  ===============================================
``base``   -0.20 ns         +0.02 ns        -0.20 ns setup
``eco3``   -0.41 ns         +0.24 ns        -0.41 ns setup
``eco4``   +0.12 ns         +0.24 ns        -3.39 ns, with the reset bypass budget, which
                                            the ``func`` SDC leaves out
=========  ===============  ==============  ===============================================

The same read of the top's netlist, with the partition's slow model from
the same run, gave setup -0.88 ns and hold -0.08 ns at the slow corner. That
is the trial's own timing and no sign-off figure. The top's abstract has the
``VDD`` and ``VSS`` pins on TopMetal2 straps across the whole width and
obstructs Metal1 to TopMetal2.

Not run yet:

* ``make handoff`` does not check which partition variant a top was built
  on. The top's GDS carries the partition's GDS that its flow merged in, so
  ``HANDOFF_TOP`` and ``HANDOFF_TOP_ECO`` must name tops built on the views
  of ``HANDOFF_PARTITION`` and ``HANDOFF_PARTITION_ECO``.
* No chip flow has read any of these views, and the timing models have not
  been compared with the flat timing of both levels path by path; flat
  timing and the port budgets were run on the databases themselves.
* What the README lists as open applies to these views too.
