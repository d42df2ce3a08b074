# Clock trunk of the top, before the tree builder
# clk enters at the north edge centre. A balanced trunk of buffers runs east
# and west along the channel between the SRAM rows: the root at the centre,
# one repeater a side half-way out, a branch buffer between each pair of
# partitions, and a tap above each partition's centre, every hop about a
# quarter of the strip. Each clk sink (registers, clock gates, SRAM ports and
# the partitions' clock pins) moves to the tap nearest it, and the tree
# builder then builds below the taps only: each partition's clock pin is a
# sink with the insertion delay of its timing view. reg_clk and the gated
# clocks get their trees from the builder as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_cell sg13g2_buf_16
set trunk_master [$db findMaster $trunk_cell]

# Channel between the SRAM rows, and the partitions' centres
set row0_bottom 1e12
set row1_top -1e12
set centres {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[regexp {u_bank_w0_b\d/} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set row0_bottom [expr {min($row0_bottom, [$box yMin])}]
  } elseif {[regexp {u_bank_w1_b\d/} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set row1_top [expr {max($row1_top, [$box yMax])}]
  } elseif {[regexp {^u_demod(\d)$} [$inst getName] -> index]} {
    dict set centres $index [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[dict size $centres] != 4 || $row1_top < 0 || $row0_bottom <= $row1_top} {
  utl::error FLW 940 "partitions or SRAM rows not found for the clock trunk"
}
set channel_y [expr {($row0_bottom + $row1_top) / 2}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc trunk_buffer {name x y input_net} {
  upvar trunk_master master block block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_x]
  [$inst findITerm X] connect $net
  $net setSigType CLOCK
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Trunk
set root [trunk_buffer clk_trunk_root $centre_x $channel_y $clock_net]
set taps {}
foreach {side first second} {w 0 1 e 2 3} {
  set branch_x [expr {([dict get $centres $first] + [dict get $centres $second]) / 2}]
  set repeater [trunk_buffer clk_trunk_${side}_rep [expr {($centre_x + $branch_x) / 2}] $channel_y $root]
  set branch [trunk_buffer clk_trunk_${side}_branch $branch_x $channel_y $repeater]
  foreach index [list $first $second] {
    dict set taps $index [trunk_buffer clk_trunk_tap$index [dict get $centres $index] $channel_y $branch]
  }
}

# Each sink to the nearest tap by its x
set counts {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set nearest 0
  foreach index {1 2 3} {
    if {abs($x - [dict get $centres $index]) < abs($x - [dict get $centres $nearest])} {
      set nearest $index
    }
  }
  $iterm connect [dict get $taps $nearest]
  dict incr counts $nearest
}
puts "clk sinks by tap: $counts"

# Trunk buffers stay as placed and sized
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees below the taps, for reg_clk and for every gated clock
set tree_nets {}
dict for {index net} $taps {
  lappend tree_nets [$net getName]
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
puts "Nets given to the tree builder: [llength $tree_nets]"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets $tree_nets]
