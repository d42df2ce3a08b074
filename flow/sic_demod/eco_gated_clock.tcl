# Clock gates of the top onto the register tree
# (the top's first timing ECO round, ahead of its repairs)
#
# The tree builder hangs the top's clock gates on the partitions' tree
# (clk), which splits from the register tree (clk_regs) at the clock port,
# so a path from a register of the register tree into a gated branch has
# no common clock path: the 5% derates act on the whole of both insertion
# delays (about 4.5 ns each at the slow corner). On the base with the rank
# in columns (runs/relayout.rst), the registers behind u_rank's gate were
# clocked at 4.04 ns (early, derated) against 4.70 ns (late) at
# pass_seq's state registers, and the base missed setup by 1.214 ns on
# 2,272 endpoints, u_pass_seq/state_q[0] through the rank's step enables to
# u_rank/power_q[824], with no clock reconvergence pessimism removed.
#
# This step moves the clock input of each gate in ECO_GATED_CLOCK_GATES
# onto the net of a register-tree buffer, so that the gated branch shares
# that buffer's path with the register tree, and so that its registers'
# mean clock arrival at the slow corner comes as close as the tree allows
# to the register tree's mean. The tap is the non-leaf register-tree
# buffer net whose arrival at the slow corner lies closest to the gate's
# present arrival plus the difference of the two means, among those
# within ECO_GATED_CLOCK_REACH um (default 800) of the gate. The clock
# cells that drove the gate before and are left without a load are
# removed. The round's hold repair then sees the new clock. A gate that is
# missing, or that has no register-tree tap in reach, stops the step
# (FLW 985 and 986).

proc eco_gc_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco_gc_arrival {iterm} {
  set pin [sta::get_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc eco_gc_wire_destroy {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Registers' clock pins in the fan-out of a clock net, through clock
# buffers and inverters
proc eco_gc_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_s?df} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        }
      } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc eco_gc_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set value [eco_gc_arrival $iterm]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc eco_gated_clock {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[eco_gc_setting ECO_GATED_CLOCK_REACH 800] * $dbu}]
  set gates [eco_gc_setting ECO_GATED_CLOCK_GATES ""]
  if {![llength $gates]} {
    puts "ECO gated clock: no gate named (ECO_GATED_CLOCK_GATES)"
    return
  }
  # The register tree: its buffers and their registers
  set tree_nets {}
  set tree_sinks {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_clk_regs [$inst getName]]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      lappend tree_nets [list $inst $net]
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
          lappend tree_sinks $iterm
        }
      }
    }
  }
  set tree_mean [eco_gc_mean $tree_sinks]
  if {$tree_mean eq ""} {
    utl::error FLW 986 "ECO gated clock: no register of the register tree (clkbuf_leaf_*_clk_regs) is timed"
  }
  puts [format "ECO gated clock: register tree, %d registers, mean arrival %.3f ns" [llength $tree_sinks] $tree_mean]
  foreach name $gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLW 985 "ECO gated clock: no clock gate $name"
    }
    set clk [$gate findITerm CLK]
    set gclk [$gate findITerm GCLK]
    set old_net [$clk getNet]
    set sinks [eco_gc_sinks [$gclk getNet]]
    set gated_mean [eco_gc_mean $sinks]
    set at [eco_gc_arrival $clk]
    set target [expr {$at + $tree_mean - $gated_mean}]
    lassign [$gate getLocation] gx gy
    set best ""
    foreach entry $tree_nets {
      lassign $entry inst net
      lassign [$inst getLocation] x y
      if {abs($x - $gx) + abs($y - $gy) > $reach} {
        continue
      }
      set value [eco_gc_arrival [$inst findITerm X]]
      if {$value eq ""} {
        continue
      }
      if {$best eq "" || abs($value - $target) < abs([lindex $best 2] - $target)} {
        set best [list $inst $net $value]
      }
    }
    if {$best eq ""} {
      utl::error FLW 986 "ECO gated clock: no register-tree buffer within reach of $name"
    }
    lassign $best tap_inst tap_net tap_at
    puts [format "ECO gated clock: %s, %d registers at mean %.3f ns, its clock at %.3f ns on %s; wanted %.3f ns, tap %s at %.3f ns" \
      $name [llength $sinks] $gated_mean $at [$old_net getName] $target [$tap_inst getName] $tap_at]
    eco_gc_wire_destroy $old_net
    eco_gc_wire_destroy $tap_net
    $clk disconnect
    $clk connect $tap_net
    # Clock cells left without a load, back towards the root
    set net $old_net
    while {$net ne "NULL"} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      eco_gc_wire_destroy $next
      puts "ECO gated clock: [$driver getName] removed, left without a load"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
    # The new arrival, after the timer has seen the change
    set after [eco_gc_mean $sinks]
    puts [format "ECO gated clock: %s registers now at mean %.3f ns (register tree %.3f ns)" $name $after $tree_mean]
  }
}

eco_gated_clock
