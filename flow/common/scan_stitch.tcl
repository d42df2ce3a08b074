# Scan chains, stitched by placement after global placement
# The flops that scan_replace.tcl made are ordered along a serpentine of
# columns and dealt in turn to the chains, so every chain crosses the block
# in the direction of its ports and consecutive flops lie close together.
# SCAN_CHAINS lists each chain as {start end domain direction}:
#   start  port:NAME, or pin:INSTANCE/PIN for an output of a hardened block
#   end    port:NAME of the scan output
#   domain the clock port that clocks the chain's flops
#   east (west to east) or west (east to west)
# SCAN_LOCKUP = 1 ends each chain in a lock-up latch (sg13g2_dllrq_1, open
# while the clock is low) in front of its scan output, as the architecture
# asks of a partition: the next chain then sees the data change on the falling
# edge, whatever the skew between the two trees. A latch behind the scan input
# would close on the rising edge and only add a hold check at the pin. The chains' order is written to
# REPORTS_DIR/scan_chains.rpt for the scan shift simulation.

namespace eval scan_stitch {
  variable column_um 30.0
  variable created 0
}

# Clock port that a flop's clock pin comes from, through clock gates and buffers
proc scan_stitch::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set through "NULL"
    foreach pin {CLK A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL"} {
        set through $candidate
        break
      }
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc scan_stitch::net_of_start {spec} {
  set block [ord::get_db_block]
  lassign [split $spec :] kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 920 "no port $name for a scan chain"
    }
    set net [$bterm getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 921 "no instance for the scan chain start $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      utl::error FLW 922 "no pin for the scan chain start $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_from_[string map {/ _ [ _ ] _} $name]"]
      $iterm connect $net
    }
  }
  return $net
}

# Removes a cell that drives nothing any more, and what fed only it
proc scan_stitch::remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        $driver disconnect
        remove_dangling $driver_inst
      }
      odb::dbNet_destroy $net
    }
  }
}

# The scan output's net, freed of the constant that the RTL drives it with
proc scan_stitch::net_of_end {spec} {
  set block [ord::get_db_block]
  lassign [split $spec :] kind name
  set bterm [$block findBTerm $name]
  if {$kind ne "port" || $bterm eq "NULL"} {
    utl::error FLW 923 "scan chain end $spec is not a port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  if {[llength [$net getITerms]]} {
    utl::error FLW 924 "scan output $name still has loads inside the block"
  }
  return $net
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine of columns: east runs the columns west to east
# With SCAN_ROWS_UM set, the serpentine runs along rows of that height from
# south to north instead, the first row in the given direction. The top's
# flops lie in bands north and south of the partitions, and columns that
# spanned both bands sent a scan net across the partitions in every column.
proc scan_stitch::serpentine {insts direction} {
  variable column_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows [expr {[info exists ::env(SCAN_ROWS_UM)] && $::env(SCAN_ROWS_UM) > 0}]
  set width [expr {round(($rows ? $::env(SCAN_ROWS_UM) : $column_um) * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    if {$rows} {
      set row [expr {$y / $width}]
      set forward [expr {($row % 2) == 0}]
      if {$direction eq "west"} {
        set forward [expr {!$forward}]
      }
      lappend keyed [list $row [expr {$forward ? $x : -$x}] [$inst getName] $inst]
      continue
    }
    set column [expr {$x / $width}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set up [expr {($column % 2) == 0}]
    lappend keyed [list $column [expr {$up ? $y : -$y}] [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_stitch::add_cell {master_name name x y} {
  variable created
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 925 "no cell $master_name for the scan chains"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr created
  return $inst
}

# Lock-up latch, open while the clock is low, reset pin tied inactive
proc scan_stitch::lockup {name clock_net data_net out_net x y} {
  set block [ord::get_db_block]
  set latch [add_cell sg13g2_dllrq_1 $name $x $y]
  set tie [add_cell sg13g2_tiehi ${name}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $out_net
  return $latch
}

proc scan_stitch::pin_xy {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  return {0 0}
}

proc scan_stitch::run {} {
  set block [ord::get_db_block]
  set lockups [expr {[info exists ::env(SCAN_LOCKUP)] && $::env(SCAN_LOCKUP)}]

  # Scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
      utl::error FLW 926 "scan flop [$inst getName] has no clock port behind its clock pin"
    }
    dict lappend domains $root $inst
  }

  # Chains of each domain
  set chains_of {}
  foreach chain $::env(SCAN_CHAINS) {
    lassign $chain start end domain direction
    dict lappend chains_of $domain $chain
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chains_of $domain]} {
      utl::error FLW 927 "[llength [dict get $domains $domain]] scan flops in $domain have no chain"
    }
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report "# Scan chains in shift order: chain, start, end, then one scan cell a line"
  set index 0
  dict for {domain chains} $chains_of {
    if {![dict exists $domains $domain]} {
      utl::error FLW 928 "no scan flops in $domain"
    }
    set direction [lindex $chains 0 3]
    set ordered [serpentine [dict get $domains $domain] $direction]
    set count [llength $chains]
    set clock_net [[$block findBTerm $domain] getNet]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $chains $k] start end
      set members {}
      for {set i $k} {$i < [llength $ordered]} {incr i $count} {
        lappend members [lindex $ordered $i]
      }
      set net [net_of_start $start]
      set end_net [net_of_end $end]
      set cells {}
      foreach flop $members {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
          $q connect $net
        }
        lappend cells [$flop getName]
      }
      if {$lockups} {
        # The port gets a buffer of its own behind the latch
        lassign [pin_xy $end_net] x y
        set latched [odb::dbNet_create $block scan_lockup_${index}_q]
        set latch [lockup scan_lockup_$index $clock_net $net $latched $x $y]
        set buffer [add_cell sg13g2_buf_4 scan_out_buffer_$index $x $y]
        [$buffer findITerm A] connect $latched
        [$buffer findITerm X] connect $end_net
        lappend cells [$latch getName]
      } else {
        # The chain's last flop drives the scan output through a buffer
        lassign [pin_xy $end_net] x y
        set buffer [add_cell sg13g2_buf_2 scan_out_buffer_$index $x $y]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $end_net
      }
      puts $report "chain $index $start $end $domain [llength $members] flops"
      foreach cell $cells {
        puts $report "  $cell"
      }
      puts "Scan chain $index: $start to $end in $domain, [llength $members] flops"
      incr index
    }
  }
  close $report
  global_connect
}

scan_stitch::run
