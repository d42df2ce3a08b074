# Timing and electrical ECO on the routed database
# Run through ORFS ('make run RUN_SCRIPT=...') on the base variant; the result
# goes to ECO_RESULTS as 6_1_fill.odb and .sdc, from which 'make do-6_report
# do-gds' of the ECO variant writes the final database, netlist, SPEF and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE names another routed stage of the variant (default 6_final)
set source_stage 6_final
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne ""} {
  set source_stage $::env(ECO_SOURCE)
}
load_design $source_stage.odb $source_stage.sdc

# Constraints with the tree built, and the routed parasitics at both corners
# The sign-off run's extraction (max RC at slow, min RC at fast) is used
# where it exists, because the flow's own SPEF is nominal and showed setup
# 0.4 ns better than sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# A round may add constraints of its own (ECO_EXTRA_SDC), for example the
# partition's share of the reset bypass in shift
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
  puts "ECO: extra constraints from $::env(ECO_EXTRA_SDC)"
  source $::env(ECO_EXTRA_SDC)
}
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    set found [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $found] == 1} {
      set spef [lindex $found 0]
    }
  }
  puts "ECO: parasitics of corner $corner from $spef"
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells as they stand, to find what the repairs move, resize or add
set block [ord::get_db_block]
# A cell counts as changed when its master, its place or the net on any of
# its pins changed: the setup repair swaps the pins of commutative inputs,
# which leaves master and place as they were
proc eco_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}

remove_fillers
global_route -start_incremental

# A buffer in front of every output port that a logic cell drives
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set name [$bterm getName]_buffer
      set buffer [odb::dbInst_create $block $master [string map {[ _ ] _} $name]]
      lassign [$iterm getAvgXY] ok x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set inner [odb::dbNet_create $block [string map {[ _ ] _} $name]_in]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      puts "ECO: buffer added in front of [$bterm getName]"
    }
  }
}

# A chain of buffers along a static control net that its port drives
# unbuffered. The flow's repairs leave such a net alone while the mode's
# constraints hold it constant (scan_mode at the top: 22 loads over 7.4 mm
# from the port, 10.9 ns of slew in the first top sign-off run on wide0,
# runs/top_signoff.rst). The loads are taken in order of distance along x
# from the port, in groups no wider than ECO_STATIC_SPAN um (default 600);
# each group's buffer drives the group and the next group's buffer.
proc buffer_static_net {name span} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "ECO: no port $name to buffer"
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] ok px py
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list [expr {abs($x - $px)}] $x $y [$iterm getInst] [$iterm getMTerm]]
  }
  set loads [lsort -real -index 0 $loads]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  set group {}
  set start ""
  foreach load $loads {
    if {$start ne "" && [lindex $load 0] - $start > $span * $dbu} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start [lindex $load 0]
    }
    lappend group $load
  }
  lappend groups $group
  set count 0
  for {set k 0} {$k < [llength $groups]} {incr k} {
    # The buffer of group k takes every load of groups k onwards
    # The loads as the timer's pins, matched on the database's own terminals
    # (names with brackets don't pass get_pins' patterns)
    set wanted {}
    foreach later [lrange $groups $k end] {
      foreach load $later {
        lassign $load d x y inst mterm
        dict set wanted [$inst getName]/[$mterm getName] 1
      }
    }
    set first [lindex [lindex $groups $k] 0]
    set current [[[lindex $first 3] findITerm [[lindex $first 4] getName]] getNet]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$current getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [dict exists $wanted [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != [dict size $wanted]} {
      utl::error FLW 942 "ECO: found [llength $pins] of [dict size $wanted] loads of $name"
    }
    set sx 0
    set sy 0
    foreach load [lindex $groups $k] {
      lassign $load d x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength [lindex $groups $k]]
    set location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
    set buffer ${name}_static_$k
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location $location -buffer_name $buffer -net_name ${name}_static_net
    incr count
  }
  puts "ECO: $name buffered by a chain of $count buffers over [llength $loads] loads"
}

# Repairs
set_dont_use $::env(DONT_USE_CELLS)
# Edits of a level's own ahead of the repairs (ECO_PRE_REPAIR_TCL)
# (one script or a list of them, sourced in order)
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  foreach script $::env(ECO_PRE_REPAIR_TCL) {
    source $script
  }
}
buffer_output_ports
if {[info exists ::env(ECO_STATIC_NETS)]} {
  set span 600
  if {[info exists ::env(ECO_STATIC_SPAN)] && $::env(ECO_STATIC_SPAN) ne ""} {
    set span $::env(ECO_STATIC_SPAN)
  }
  foreach name $::env(ECO_STATIC_NETS) {
    buffer_static_net $name $span
  }
}
global_connect
# A round may ask the design repair for a slew margin in percent
# (ECO_SLEW_MARGIN), where the routes that it changes land longer than
# estimated: the top's first round left 7 SRAM pins over their limit
# after routing, 5 to 30% over
set design_args {}
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  lappend design_args -slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -match_cell_footprint {*}$design_args
# A later round on an ECO variant may ask for more margin, since the
# repairs see estimated wires on the nets that they change and the detailed
# route then lands elsewhere (ECO_SETUP_MARGIN, default 0.05 ns)
set setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "ECO: setup margin $setup_margin ns"
# ECO_SETUP_ARGS adds flags to the setup repair, for example -skip_buffering
# for a round that may only resize: the nets then keep their routes, and the
# extraction that the round read stays true for them
set setup_args {}
if {[info exists ::env(ECO_SETUP_ARGS)]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning {*}$setup_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# Edits of a level's own after the repairs (ECO_POST_REPAIR_TCL), such as
# cells that must sit beside what the repairs added
if {[info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) ne ""} {
  foreach script $::env(ECO_POST_REPAIR_TCL) {
    source $script
  }
}
# Cells that the repairs left as they were stay where they are while the new
# and resized ones are legalized (ECO_LOCK, default 1). Unlocked, the
# legalizer moved neighbours too: the top's first ECO routed 3,275 nets
# again for 1,781 changed cells, and some went round the hub
# (runs/top_signoff.rst).
set lock 1
if {[info exists ::env(ECO_LOCK)] && $::env(ECO_LOCK) ne ""} {
  set lock $::env(ECO_LOCK)
}
set locked {}
if {$lock} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [eco_signature $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] unchanged cells locked for legalization"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a changed cell are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [eco_signature $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells changed or added, [dict size $nets] nets to route again"
# The top's global routes keep single-track overflow for the detailed
# router (flow/sic_demod/config.mk); without the flag the incremental route
# stops on it. The partition's routes have none, so it changes nothing there.
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
# A level whose routing does not converge (the top, flow/sic_demod/config.mk)
# bounds the detailed router's rounds here as in its flow (ECO_DRT_END_ITER)
if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
detailed_route {*}$route_args
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_eco_routed.odb

# Rerouted nets can break the antenna rule again, so diodes and another
# routing pass follow. The flow's repair_antennas is not used here: in the
# second partition ECO (variant eco2) the detailed route after it stopped on
# DRT-0352 (input route guides are congested) with 35 diodes placed, after
# the first route had ended with no violation. Instead a diode goes
# beside each pin that check_antennas names, and those nets, with the nets of
# any cell that legalization moved, are routed again as above
# (ECO_ANTENNA_ROUNDS, default 3; 0 leaves the antennas to the report).
source $::env(FLOW_DIR)/common/diodes.tcl
proc eco_antenna_pins {report} {
  set pins {}
  set net ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      # Names stay as the report escapes them, as the database keeps them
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
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set report $::env(REPORTS_DIR)/eco_antennas_$round.log
  check_antennas -report_file $report
  set pins [eco_antenna_pins $report]
  if {[llength $pins] == 0} {
    break
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set items {}
  set touched {}
  foreach item $pins {
    lassign $item name pin
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "ECO: antenna report names $pin on $name, which is not a connected pin"
    }
    lassign [$iterm getAvgXY] ok x y
    lappend items [list [$iterm getNet] $x $y]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  # Names carry the variant, since an ECO on an ECO variant already holds
  # the diodes of the rounds before it
  diodes_at_pins $items [file tail $::env(ECO_RESULTS)]_antenna_${round}
  # Only the new diodes move while they are legalized (ECO_LOCK, above)
  set held {}
  if {$lock} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  diodes_finish
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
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
  puts "ECO: antenna round $round, [llength $pins] pins, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Result, then timing on the placer's view of the new wires
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
# A second write_sdc in this session stopped on "can't read ::env(_CELLS)"
# (partition ECO of this commit's parent), so the final SDC is a copy
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
