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

# A diode on the top's side of each partition input pin, and of each
# residual SRAM input pin whose driver stands TOP_SRAM_DIODE_REACH um or
# more away. The strict antenna deck (scripts/antenna_strict.sh) counts a
# diode only from the metal layer that joins it to the gate. The partition's
# own diode at an input can sit several um from its pin and be joined on
# Metal3, which leaves the top's Metal2 run into the pin unprotected: on the
# top meco5, u_demod3's bc_data[34] read a cumulative ratio of 542.5, its
# partition diode 17 um from the pin. The SRAMs' LEF gives their gates, but
# the flow's checker takes the driver's diffusion as protection however high
# the metal that joins it, and the deck marked 3 SRAM gates (ratios up to
# 267). A diode beside the pin is joined on the pin's own layer. Clock nets
# are left alone.
proc macro_pin_diode_site {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  set row 3780
  if {$y >= [$box yMax] - 1000} {
    set y [$box yMax]
  } elseif {$y <= [$box yMin] + 1000} {
    set y [expr {[$box yMin] - $row}]
  } elseif {$x <= [$box xMin] + 1000} {
    set x [expr {[$box xMin] - 1440}]
  } else {
    set x [expr {[$box xMax] + 1440}]
  }
  return [list $x $y]
}
set reach [expr {$::env(TOP_SRAM_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
set partition_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_partition [expr {$master eq "user_demod"}]
  if {!$is_partition && ![string match RM_IHPSG13_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [macro_pin_diode_site $inst $iterm] x y
    if {$is_partition} {
      lappend partition_pins [list $net $x $y]
    } else {
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      lassign [$driver getAvgXY] ok dx dy
      if {abs($px - $dx) + abs($py - $dy) >= $reach} {
        lappend sram_pins [list $net $x $y]
      }
    }
  }
}
puts "Diodes beside partition input pins: [llength $partition_pins]"
diodes_at_pins $partition_pins partition_pin_diode
puts "Diodes beside SRAM input pins driven from $::env(TOP_SRAM_DIODE_REACH) um or more: [llength $sram_pins]"
diodes_at_pins $sram_pins sram_pin_diode

diodes_finish

# A pin diode that the legalizer could only place far from its pin (a pin on
# a partition's side edge faces a narrow channel) protects nothing there and
# is taken out again
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match partition_pin_diode_* $name] && ![string match sram_pin_diode_* $name]} {
    continue
  }
  set pin [$inst findITerm A]
  lassign [$pin getAvgXY] ok dx dy
  set nearest 1e12
  foreach other [[$pin getNet] getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} {
      lassign [$other getAvgXY] ok x y
      set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  if {$nearest > 60 * [$block getDbUnitsPerMicron]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "Pin diodes over 60 um from their pin, taken out: $dropped"

# Hold margin of the repairs after global routing
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
