# Partition utilization at the floorplan and the channels between partitions at the top

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results build/orfs/results/ihp-sg13g2
set partition_db [setting OUTLINE_PARTITION $results/user_demod/base/2_floorplan.odb]
set top_input [setting OUTLINE_TOP $results/sic_demod/base/3_place.odb]
set partition_lef [setting OUTLINE_PARTITION_LEF build/views/user_demod/base/user_demod.lef]
foreach file [list $partition_db $top_input] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Limits
# Utilization is the core's share taken by the netlist with its scan flops
# and the SRAM, in the floorplan, which is how the outline is sized. Repair
# buffers, the clock tree and hold buffers come on top of it later; the
# floorplan check reports the placed figure.
set utilization_target 0.54
set utilization_tolerance 0.01
set channel_limit 50.0
set partitions {u_demod0 u_demod1 u_demod2 u_demod3}
set failed {}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Partition utilization
# Standard cells and the context SRAM count, fill, tap and antenna diode
# cells do not.
read_db $partition_db
set block [ord::get_db_block]
if {[$block getName] ne "user_demod"} {
  error "$partition_db holds [$block getName], not the partition"
}
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0 || $macro_area == 0} {
  error "$partition_db has no core area, no placed cells or no SRAM"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts "outline: partition $partition_db"
puts [format "  core %.2f x %.2f um, %d cells of %.0f um2 and SRAM of %.0f um2" \
  [um $block [$core dx]] [um $block [$core dy]] $cells $cell_area $macro_area]
puts [format "  utilization %.2f%%, target %.0f%% within %.0f points" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend failed [format "utilization %.2f%%" [expr {100 * $utilization}]]
}

# Top database or a hand-written DEF of it
set top_db [odb::dbDatabase_create]
if {[file extension $top_input] eq ".def"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
  odb::read_lef $top_db $kit/sg13g2_tech.lef
  odb::read_lef $top_db $kit/sg13g2_stdcell.lef
  odb::read_lef $top_db $partition_lef
  odb::read_def [$top_db getTech] $top_input
} else {
  odb::read_db $top_db $top_input
}
set top [[$top_db getChip] getBlock]
if {[$top getName] ne "sic_demod"} {
  error "$top_input holds [$top getName], not the top"
}

# Channels between neighbouring partitions, from their placed boxes
puts "outline: top $top_input"
set placed {}
foreach name $partitions {
  set inst [$top findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "user_demod"} {
    error "$name is not a partition instance in $top_input"
  }
  if {![$inst isPlaced]} {
    error "$name is not placed in $top_input"
  }
  lappend placed [list [[$inst getBBox] xMin] $name $inst]
}
set order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
if {$order ne $partitions} {
  lappend failed "partitions from west to east are $order"
}
set widest 0.0
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set west [[$top findInst [lindex $order [expr {$i - 1}]]] getBBox]
  set east [[$top findInst [lindex $order $i]] getBBox]
  set channel [um $top [expr {[$east xMin] - [$west xMax]}]]
  set shared [um $top [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]]
  set pair [lindex $order [expr {$i - 1}]]-[lindex $order $i]
  puts [format "  channel %s: %.2f um wide, %.2f um of shared edge" $pair $channel $shared]
  set widest [expr {max($widest, $channel)}]
  if {$channel < 0} {
    lappend failed "$pair overlap"
  } elseif {$channel > $channel_limit} {
    lappend failed [format "channel %s %.2f um" $pair $channel]
  }
  if {$shared <= 0} {
    lappend failed "$pair share no edge"
  }
}

if {[llength $failed]} {
  puts "check_outline: FAIL ([join $failed {, }])"
  exit 1
}
puts [format "check_outline: PASS (utilization %.2f%%, widest channel %.2f um of %.0f)" \
  [expr {100 * $utilization}] $widest $channel_limit]
