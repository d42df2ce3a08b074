Top clock tree: own trunk against the whole network
===================================================

Flow variant ``base``, partition views written from the partition's clock
tree database (``4_cts.odb``, insertion delay 2.35 ns slow, 1.04 ns fast).

The first top tree was an own trunk along the channel: a root buffer at the
channel centre, a repeater and a branch buffer on each side and a tap above
each partition, with every ``clk`` sink moved to its nearest tap and the tree
builder run with ``-clk_nets`` on the taps, ``reg_clk`` and the 77 gated
clocks. The builder balanced each tap's free registers against the
partitions' insertion delay, but not the gated branches, which it builds as
separate roots. Hold repair after the tree then stopped on its buffer limit::

    [INFO RSZ-0032] Inserted 5542 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
        final |  ...  |  -2.194 | -166.123 | u_rank/power_q[1034]$_DFFE_PN0P_/SCD

The second try hung the partitions' clock pins on the branch nets and put 16
buffers (0.11 ns each) before every tap, so that the top's own sinks came
2.35 - 0.6 ns after the partition pins. The free registers then sat at about
4.2 ns, but the rank's flops, behind the rank's gate (cloned by the placement
repair) and an inferred gate below it, each with its own unbalanced branch,
sat at 9.6 ns::

    u_rank/power_q[1429]$_DFFE_PN0P_   removal  -3.01 ns (slow, before repair)
    Found 3457 endpoints with hold violations.   hold WNS -3.93 ns after 4288 buffers

=======================================  ============  ==============
Tree                                     hold WNS ns   hold buffers
=======================================  ============  ==============
Trunk, partitions on the taps            -2.19         5,542 (limit)
Trunk, partitions before a delay chain   -3.93         4,288 (stopped)
=======================================  ============  ==============

The trunk scripts cannot balance gated branches against each other, so the
top now leaves the whole ``clk`` network to the tree builder from the north
pin, with each partition's clock pin as a macro sink at its view's insertion
delay. Before it runs, ``flow/common/clock_tree.tcl`` moves every clock gate to
the centre of its registers, as in the partition, and the placement repair no
longer clones clock gates (``-skip_gate_cloning``). The result is in the run
table.

Views without the partition's tree
----------------------------------

On a fresh build directory, the top's tree was built on partition views
written from the placed partition (``3_place``), which carry no clock
latency: the slow view's ``bist_done`` clock-to-output read 1.26 ns against
3.40 ns in views written from the partition after its tree (``4_1_cts``).
The builder balanced the top's registers against the partition pins as if
their branches ended there. The flow's repair after the tree started at
setup -9.27 ns and hold -8.56 ns (6,595 hold endpoints), left setup at
-5.75 ns, and its hold repair stopped on its buffer limit at -8.14 ns::

    [INFO RSZ-0032] Inserted 6452 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The Makefile now writes the top's views from the partition after its tree
(``VIEW_STAGE = 4_1_cts``) unless a later stage is named; ``make signoff``
names the partition's final database after its ECO.

On views written after the partition's tree, the same flow's repair after
the tree ended at setup -0.166 ns on 2 endpoints (``u_reg_if/_296_/GATE``,
the register interface's clock gate) and met hold after 1,189 hold buffers,
at the placer's parasitic estimate.
