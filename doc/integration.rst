=================
Integration notes
=================

``sic_demod`` is a hard block that demodulates and cancels the reverse link of
one two-antenna sector-carrier, and the channel-card ASIC places three of
them. It is delivered as a routed block with four hardened ``user_demod``
partitions inside, in IHP SG13G2. The specification describes the function
and the interface specification the ports and registers. These notes cover
what the chip team needs to place, connect, time and bring up the block.


Hand-off views
==============

The Makefile builds every view from the checkout. They are written under
``build/`` and are not kept in the repository.

==============  ==========================================================================
View            Content
==============  ==========================================================================
GDS             the block with its partitions and SRAMs merged, for chip assembly
LEF             abstract with pins, obstructions and the supply pins
Liberty         timing model per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C)
                and fast (1.32 V)
Netlist         Verilog of the routed block after scan insertion, with the partitions
SPEF            extracted parasitics of the top level and of each partition
SDC             one per mode, ``func`` and ``shift``
==============  ==========================================================================

The kit's fast Liberty for the standard cells is at -40 C and the one for the
SRAMs at -55 C. We use the two together as the fast corner, because the kit has
no pair at one temperature. Hold is signed off at the slow and fast corners.

The Liberty models are extracted from the routed block. Every top input except
``dec_ready`` goes straight into a register and every output comes from one, so
each boundary path appears as a single arc to or from a port register.
``dec_ready`` drives the enable of the decoder link's output register.

At the present stage the partition is routed and its LVS passes, but its
timing is not closed, and the top does not route yet, so these views are not
available for hand-off.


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
Sign-off configuration    ``signoff/user_demod.toml``              ``signoff/user_demod_eco.toml``
Bench cases               ``tests/cases``                          ``tests/cases/eco``
========================  =======================================  ==========================================

Outline, pins, pin order, placement of every start cell and the clock tree are
the same in both sets, and the ECO's configuration holds them in its
``[frozen]`` table, so the top's floorplan, pin assignment and power grid take
the changed partition without change. The LEF should not change either, but
the two have not been compared yet. The Liberty, netlist, SPEF and GDS change and must be written again from
``weco`` (``make user_demod-views`` with ``PARTITION_VARIANT=weco``
``VIEW_STAGE=6_final``), and the top is then timed again on them.

Software must write ``w`` = 8 into W1[51:48] of every user for the behaviour
of the frozen design. A user whose word still holds 0 there, as the frozen
software writes it, loses its supplemental cancellation.

At the present stage only a trial of the ECO on the routed variant base has
been run. The eco5 database did not exist yet, so no changed views are
available for hand-off.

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
is divided inside the block.


Pins, supplies and layers
=========================

The block is 8,458.6 x 1,864.8 um. Its pins are grouped as below.

==================================================  ======================================
Pins                                                Place
==================================================  ======================================
``fe_valid``, ``fe_strobe``, ``fe_data``, ``clk``   north edge, 80 um at the centre
``dec_valid``, ``dec_data``, ``dec_tag``,           south edge, 80 um at the centre
``dec_ready``
``reg_``, ``scan_``, ``bist_``, ``reg_clk``,        west edge, 400 um level with the channel
``rst_n``, ``reg_rst_n``
==================================================  ======================================

The block routes signals up to TopMetal1. Its power grid has TopMetal1 and
TopMetal2 straps at a 75.6 um pitch and a core ring on TopMetal2 and TopMetal1
in the margin, and the supply pins ``VDD`` and ``VSS`` are on TopMetal2. The chip
grid connects to them from above. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are
both on ``VDD``, and ``VSS!`` on ``VSS``. Everything runs from one 1.2 V
supply.

The block's static IR drop is budgeted at 1.0% (12 mV) at the top level and
2.0% (24 mV) inside a partition, 3% (36 mV) in all from its supply pins. The
sign-off command and the own IR check (scripts/ir_drop.tcl) measure it on the
routed levels; the README gives the latest figures and the runs that made
them. The chip's grid adds its own drop up to those
pins, which the chip budgets separately.

The timing budgets at the pins are 3.4 ns of input delay on ``fe_`` and
``bist_start``, 3.8 ns on ``dec_ready``, 3.8 ns of output delay on ``dec_``
and ``bist_`` outputs, and 10 ns each way on the register port. Each is given
with an sg13g2_buf_2 driver and a 20 fF load.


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

The block has five scan chains.

=======  ===========  ==============================================================  ==========
Chain    Clock        Path                                                            Length
=======  ===========  ==============================================================  ==========
0 to 3   ``clk``      ``scan_in[k]``, chain ``k`` of ``u_demod0`` to ``u_demod3``,      11,275 to
                      the top's ``clk`` flops, ``scan_out[k]``                          11,279
4        ``reg_clk``  the ``reg_clk`` flops                                             87
=======  ===========  ==============================================================  ==========

Every partition chain ends in a lock-up latch, so the chains can be shifted
with the partitions' own clock latencies; the latch adds no shift cycle. Shift runs at 25 MHz on both clocks
with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` at 1 connects the reset
pins straight to the flops (the synchronizers and retiming flops are
bypassed), and ``scan_en`` at 1 opens every clock gate. In functional use both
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

The test leaves every SRAM holding the March background and clears every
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
