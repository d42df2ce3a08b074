# Supplemental weight ECO on the closed partition's routed database
# The mapped new logic (ECO_DELTA, from eco_weight_synth.tcl) goes into the
# database, takes rd_q[51:40] and drives the D pins of supp_gain_q. Every
# cell of the start stays where it is: the new cells are legalized into free
# sites beside the context SRAM, and only the nets they touch are routed again.
source $::env(SCRIPTS_DIR)/util.tcl

# Pins that a check_antennas report names, as {net pin} pairs
proc antenna_report_pins {report} {
  set pins {}
  set net ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      dict set pins $pin $net
    }
  }
  close $stream
  set result {}
  dict for {pin net} $pins {
    lappend result [list $net $pin]
  }
  return $result
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set start_dir [file dirname $::env(ECO_START_DB)]
foreach corner $::env(CORNERS) {
  if {[file exists $start_dir/6_final.spef]} {
    read_spef -corner $corner $start_dir/6_final.spef
  }
}

report_checks -path_delay max -to [get_pins {u_ctx/supp_gain_q*/D}] \
  -format end -group_path_count 8

# Start nets whose slew at the slow corner, in the start's own extraction,
# lies within ECO_SLEW_HEADROOM (default 15%) of the kit's limit. Sign-off's
# extraction reads such a net about 11% slower than the flow's, and the ECO's
# detailed route moves neighbouring wires: on the first run on eco5,
# g_finger[1].u_finger/_0019_ (a221oi_1 driving 570 um) read 2.157 ns in the
# start and 2.587 ns in sign-off after the ECO, against 2.507. Each such net
# gets a new buffer beside its driver for all of its loads (below), so that
# no start cell is resized or moved.
set slew_headroom 0.15
if {[info exists ::env(ECO_SLEW_HEADROOM)] && $::env(ECO_SLEW_HEADROOM) ne ""} {
  set slew_headroom $::env(ECO_SLEW_HEADROOM)
}
set slew_limit [expr {(1.0 - $slew_headroom) * 2.5074}]
set slow_nets {}
foreach pin [get_pins -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] 1
  }
}
puts "ECO: [dict size $slow_nets] start nets within [expr {100 * $slew_headroom}]% of the slew limit: [dict keys $slow_nets]"

source $::env(FLOW_DIR)/user_demod/eco_weight_insert.tcl

remove_fillers
global_route -start_incremental

# Repairs on the new logic alone
# Every start cell and net is dont_touch, so slew, fanout, setup and hold
# are repaired only on the new nets and the gain register's inputs.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $prefix*]
# The supplies stay free, since removing a new buffer disconnects its supply
# pins as well (ODB-0372 on VSS in the first run on the mended partition)
unset_dont_touch [get_nets -quiet {VDD VSS}]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL" && ![dict exists $start_nets $name]} {
    unset_dont_touch [get_nets -quiet $name]
  }
}
# A start net that the new logic loads past the kit's fanout limit of 8
# gets one new buffer for the new loads and the start loads nearest to them,
# so that its driver keeps 8. rd_q[48] to rd_q[51] had 9 loads in the first
# run on eco5. Left to repair_design, with the start cells released, it sized
# up rd_q[49] and rd_q[50] in place and legalization found them overlapping.
set split 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $start_nets $name]} {
    continue
  }
  set new_loads {}
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $start [[$iterm getInst] getName]]} {
      lappend start_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  set count [expr {[llength $new_loads] + [llength $start_loads]}]
  if {$count <= 8 || ![llength $new_loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $new_loads]}]
  set cy [expr {$sum_y / [llength $new_loads]}]
  set nearest {}
  foreach iterm $start_loads {
    lassign [$iterm getAvgXY] found x y
    lappend nearest [list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm]
  }
  set moved $new_loads
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 [expr {$count - 8 - [llength $new_loads]}]] {
    lappend moved [lindex $item 1]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${prefix}_fanout_$split]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${prefix}_fanout_${split}_net]
  $net setDoNotTouch false
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $moved {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $iterm disconnect
    $iterm connect $branch
    $inst setDoNotTouch $kept
  }
  $net setDoNotTouch true
  puts "ECO: start net $name split, [llength $moved] of $count loads behind ${prefix}_fanout_$split"
  incr split
}
# A buffer beside the driver of each start net near its slew limit
set slew_master [$db findMaster sg13g2_buf_4]
set relief 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 958 "ECO: start net $name near its slew limit is not in the database"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    utl::error FLW 957 "ECO: start net $name near its slew limit has no single cell driver and cell loads"
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block $slew_master ${prefix}_slew_$relief]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${prefix}_slew_${relief}_net]
  $net setDoNotTouch false
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $iterm disconnect
    $iterm connect $branch
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $net setDoNotTouch true
  dict set touched $name $net
  dict set touched [$branch getName] $branch
  puts "ECO: start net $name near its slew limit, [llength $loads] loads behind ${prefix}_slew_$relief"
  incr relief
}
global_connect

# The new cells are legalized first, so that the estimates see their
# distances and not one point for all of them
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
# The repair sees placement estimates, which put the new path 1.6 ns better
# than the final extraction in the first runs on base. The new paths alone are
# therefore tightened by ECO_WEIGHT_SETUP_MARGIN (default 2.5 ns) during the
# repair, and the exception is taken out again before the SDC is written.
# A margin on repair_timing itself served no purpose there: its worst
# endpoints were start paths, which dont_touch keeps as they are.
set setup_margin 2.5
if {[info exists ::env(ECO_WEIGHT_SETUP_MARGIN)] && $::env(ECO_WEIGHT_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_WEIGHT_SETUP_MARGIN)
}
set period [get_property [get_clocks clk] period]
set new_from [get_cells {u_ctx/rd_q*}]
set new_to [get_pins {u_ctx/supp_gain_q*/D}]
set_max_delay [expr {$period - $setup_margin}] -from $new_from -to $new_to
# Buffer removal is left out: it merges two nets, and inside the incremental
# global route the merged net can be left without a route guide. On the
# partition of the new outline, the merge left the branch of the split start
# net rd_q[49] (u_ctx/weight_scale_fanout_0_net) with the removed buffer's
# loads and no guide, so the router gave it no wire (runs/relayout.rst).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -skip_buffer_removal
unset_path_exceptions -from $new_from -to $new_to
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new or changed cell are routed again
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_weight_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Signal nets with two or more pins and no wire after a route
# On the partition of the new outline (runs/relayout.rst) the first build of
# this ECO left u_ctx/weight_scale_fanout_0_net, the branch of the split
# start net rd_q[49], without any wire or route guide: its routes ended with
# no violation and the sign-off run found the net open. Reconnecting one of
# its pins inside an incremental global route did not route it either (the
# second build stopped here), so such a net is made again under its own
# name, with its pins, inside an incremental global route, as the other
# split branches were, and routed; one left without a wire then stops the
# ECO.
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc route_unwired {block route_args} {
  set nets [unwired_nets $block]
  if {![llength $nets]} {
    return
  }
  puts "ECO: [llength $nets] nets without a wire routed again: [lmap net $nets {$net getName}]"
  foreach net $nets {
    puts "ECO:   [$net getName]: [llength [$net getGuides]] route guides, pins\
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getPlacementStatus]}]"
  }
  global_route -start_incremental
  foreach net $nets {
    if {[llength [$net getBTerms]]} {
      utl::error FLW 974 "ECO: [$net getName], a port's net, has no wire"
    }
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set left [unwired_nets $block]
  if {[llength $left]} {
    utl::error FLW 973 "ECO: nets still without a wire: [lmap net $left {$net getName}]"
  }
}
route_unwired $block $route_args

# Antennas on the rerouted nets, one diode a pin and another route
source $::env(FLOW_DIR)/common/diodes.tcl
for {set round 0} {$round < 2} {incr round} {
  set report $::env(REPORTS_DIR)/eco_weight_antennas_$round.log
  check_antennas -report_file $report
  set pins [antenna_report_pins $report]
  if {[llength $pins] == 0} {
    break
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set items {}
  set rerouted {}
  foreach item $pins {
    lassign $item name pin
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 959 "ECO: antenna report names $pin on $name, which is not a connected pin"
    }
    lassign [$iterm getAvgXY] ok px py
    lappend items [list [$iterm getNet] $px $py]
    dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
  }
  diodes_at_pins $items weight_antenna_$round
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  diodes_finish
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: antenna round $round, [llength $pins] pins"
  global_route -end_incremental
  detailed_route {*}$route_args
  route_unwired $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_weight_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Result for the final report and GDS of the variant
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_pins {u_ctx/supp_gain_q*/D}] \
  -format end -group_path_count 8
report_worst_slack -max
report_worst_slack -min
