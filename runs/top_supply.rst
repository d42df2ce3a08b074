Top level: the floating VSS and the 5:1 strip
=============================================

The top's place step stopped on the flow's own supply check::

   [ERROR PSM-0069] ... VSS shapes not connected

The shapes printed lay in the north-west corner, but the whole of VSS north of
the partitions was floating: the partitions fill the core from west to east,
the top's TopMetal1 straps stop at their keep-out, and north of them the grid
reached the rest only through a strap inside a 40 um channel between two
partitions. At the 75.6 um pitch one VDD strap landed in such a channel and
no VSS strap did. A core ring on TopMetal2 and TopMetal1, with every stripe
extended to it, joins both nets; the check then reads::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The partition came out at about twice the plan's area. With its width kept at
the bank pitch of 1,540 um the strip would be 6,299 x 1,853 um (3.4:1). The
requirements ask for a 5:1 east-west strip, so the partition is now 1,960 um
wide and about 968 um high, giving a die of 7,978.6 x 1,607.8 um (4.96:1).
The bank pairs follow the partition pitch of 1,999.6 um, so the drop gaps grow
from the planned 160 to 200 um to about 629 um.
