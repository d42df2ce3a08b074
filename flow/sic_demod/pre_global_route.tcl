# A diode beside each gate that a partition drives
# The partitions carry their own diodes at their inputs (user_demod's
# pre_global_route.tcl); the gates that their outputs drive at the top are
# protected here.
source $::env(FLOW_DIR)/common/diodes.tcl

# The routing capacity that the floorplan stored, set again from the settings
source $::env(FASTROUTE_TCL)

# Clock nets at minimum width and spacing
# The tree builder gives its root nets a double-width, double-spacing rule.
# At the top those nets reach the SRAMs' and partitions' clock pins under the
# macros' edges, where a tile has room for one or two tracks, and in variant
# gate3 each such tile read an overflow of about 300 that the router could not
# remove in 55 extra iterations (runs/top_routing.rst).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets taken off their non-default rule: $ndr_nets"

# The router may finish with the last single-track overflow
# (GLOBAL_ROUTE_ARGS in config.mk); the flow's incremental routes after it
# carry no such flag and stopped on that same overflow (GRT-0116 after the
# power recovery step, runs/top_routing.rst), so every incremental route of
# this step allows it too.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}
# Antenna repair after global routing with a ratio margin, so that detailed
# routes a little longer than the global ones stay within the rule. On the
# top on eco5 the rounds after detailed routing found 58 nets, then 1, and
# each round routed the top again (2.5 hours for the stage).
if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin $::env(TOP_ANTENNA_RATIO_MARGIN)
    }
    stock_repair_antennas {*}$args
  }
}

set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "user_demod"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      lappend pins [list $net $x $y]
    }
  }
}
diodes_at_pins $pins partition_load_diode

diodes_finish

# Hold margin of the repairs after global routing
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
