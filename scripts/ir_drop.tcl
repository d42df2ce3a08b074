# Static IR drop of one level on VDD and VSS, against its share and the sum of both levels

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting IR_LEVEL user_demod]
if {$level ni {user_demod sic_demod}} {
  error "IR_LEVEL is '$level', expected user_demod or sic_demod"
}
set database [setting IR_DB build/orfs/results/ihp-sg13g2/$level/base/6_final.odb]
set typical [glob -nocomplain build/signoff/$level/parasitics/typ_*.spef]
set spef [setting IR_SPEF [expr {[llength $typical] == 1 ? [lindex $typical 0] : "build/signoff/$level/parasitics/typical.spef"}]]
set limits [setting IR_LIMITS signoff/$level.limits.toml]
set output [setting IR_RESULTS build/checks/ir_drop]
set views [setting IR_VIEWS build/views/user_demod/eco]
set supply 1.2
set total_limit 0.03
file mkdir $output
foreach file [list $database $limits constraints/$level.func.sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Share of the level from its locked limits
set channel [open $limits]
set text [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share_pct]} {
  error "no ir_drop_pct in $limits"
}
set share [expr {$share_pct / 100.0}]

# Libraries at the typical corner, where the supply is 1.2 V
# A hand-written DEF carries rails and vias only, so it gets the rail check
# and no analysis.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rails_only [expr {[file extension $database] eq ".def"}]
if {$rails_only} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_def $database
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  if {$level eq "user_demod"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  } else {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty $views/user_demod_typ.lib
  }
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Rails without via stacks
# pdngen leaves out a rail's via stack up to the straps where the stack would
# reach into a macro's grid keep-out, and the rail is then fed along its
# Metal1 alone. On wide0 that cut the VDD rail along SRAM row 1's keep-out
# and the top rail of the merge band, which PSM showed as single spots of
# 35 to 80 mV. Every point of a rail must lie within one strap pitch of a via
# stack, the pitch being the commonest spacing of the stacks along the rails.
puts "ir_drop: rails of $level in $database"
set rail_failures {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    error "no supply net $net in $database"
  }
  set rails {}
  set stacks [dict create]
  foreach swire [$found getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $rails]} {
    error "$net has no Metal1 rails in $database"
  }

  set spacings [dict create]
  set placed {}
  foreach rail $rails {
    lassign $rail x0 x1 y
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      dict incr spacings [expr {[lindex $xs $i] - [lindex $xs $i-1]}]
    }
    lappend placed [list $x0 $x1 $y $xs]
  }
  set pitch 0
  set most 0
  dict for {spacing count} $spacings {
    if {$count > $most} {
      set most $count
      set pitch $spacing
    }
  }
  if {$pitch == 0} {
    error "$net rails have fewer than two via stacks each in $database"
  }

  # Stretches fed from one side or from none
  set stretches {}
  foreach rail $placed {
    lassign $rail x0 x1 y xs
    if {![llength $xs]} {
      lappend stretches [list Inf $y $x0 $x1]
      continue
    }
    set candidates [list [list [expr {[lindex $xs 0] - $x0}] $y $x0 [lindex $xs 0]]]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set gap [expr {[lindex $xs $i] - [lindex $xs $i-1]}]
      lappend candidates [list [expr {$gap / 2.0}] $y [lindex $xs $i-1] [lindex $xs $i]]
    }
    lappend candidates [list [expr {$x1 - [lindex $xs end]}] $y [lindex $xs end] $x1]
    foreach candidate $candidates {
      if {[lindex $candidate 0] > $pitch} {
        lappend stretches $candidate
      }
    }
  }
  set cut_rails [llength [lsort -unique [lmap stretch $stretches {lindex $stretch 1}]]]
  puts [format "  %s: %d Metal1 rails, via stacks every %.2f um on most, %d stretches on %d rails reach over %.2f um from a stack" \
    $net [llength $placed] [expr {double($pitch) / $dbu}] [llength $stretches] $cut_rails [expr {double($pitch) / $dbu}]]
  if {![llength $stretches]} {
    continue
  }

  # Cells on the worst stretches, by the row edge that the rail runs along
  set stretches [lsort -real -decreasing -index 0 $stretches]
  set shown [lrange $stretches 0 4]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
      dict lappend cells [$box yMax] [list [$box xMin] [$box xMax]]
    }
  }
  foreach stretch $shown {
    lassign $stretch reach y x0 x1
    set count 0
    if {[dict exists $cells $y]} {
      foreach span [dict get $cells $y] {
        if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
          incr count
        }
      }
    }
    set distance [expr {$reach eq "Inf" ? "no via stack on the rail" : [format "%.2f um from the nearest via stack" [expr {double($reach) / $dbu}]]}]
    puts [format "    rail at y %.2f um, x %.2f to %.2f um: %s, %d cells" \
      [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $distance $count]
  }
  lappend rail_failures [format "%s rails: %d stretches beyond one pitch" $net [llength $stretches]]
}
if {$rails_only} {
  if {[llength $rail_failures]} {
    puts "ir_drop $level: FAIL ([join $rail_failures {, }])"
    exit 1
  }
  puts "ir_drop $level: PASS (rails only)"
  exit 0
}

# Constraints and parasitics for the power estimate
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {[file readable $spef]} {
  read_spef $spef
  set wires "extracted parasitics $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement (no $spef)"
}

# Current of the partitions at the top
# Their timing views carry no power, so each copy draws the power that the
# partition's own run found, through its supply pins on the top's grid.
set partition_power 0.0
set copies 0
if {$level eq "sic_demod"} {
  set partition_results $output/user_demod.txt
  if {![file readable $partition_results]} {
    error "no results of the partition in $partition_results: run the partition first"
  }
  set channel [open $partition_results]
  set partition [read $channel]
  close $channel
  foreach key {power VDD VSS} {
    if {![dict exists $partition $key]} {
      error "no $key in $partition_results"
    }
  }
  set partition_power [dict get $partition power]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "user_demod"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
      incr copies
    }
  }
}

# Level's own power
# No workload activity is annotated, so the inputs toggle at 0.1 per cycle
# and the timer propagates that through the logic.
set_power_activity -input -activity 0.1 -duty 0.5
utl::redirectStringBegin
report_power
set report [utl::redirectStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> own_power]} {
  error "unparsed power report: $report"
}
set level_power [expr {$own_power + $copies * $partition_power}]

# Supply pins, where the sources are
set pins {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    error "no supply net $net in $database"
  }
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins $net [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![dict exists $pins $net]} {
    error "$net has no supply pins in $database"
  }
}

puts "ir_drop: $level from $database"
puts [format "  current from the typical corner's power, %.1f mW in all, with %s" [expr {1e3 * $level_power}] $wires]
puts "  activity 0.1 per cycle at the inputs, propagated through the logic, clocks at full rate"
if {$copies} {
  puts [format "  of which %d partitions at %.1f mW each, from the partition's own run" $copies [expr {1e3 * $partition_power}]]
}

# Analysis per rail
# PSM puts its sources on the grid nodes under the level's supply pins. The
# spice deck is read back to show that every source lies on a pin.
set failed {}
set results [list power $level_power]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::redirectStringBegin
  set status [catch {analyze_power_grid -net $net -voltage_file $output/${level}_$net.csv} message]
  set report [utl::redirectStringEnd]
  if {$status} {
    error "PSM could not analyse $net: $message"
  }
  if {![regexp -line {^Worstcase IR drop:\s*(\S+)} $report -> drop] ||
      ![regexp -line {^Average IR drop\s*:\s*(\S+)} $report -> average] ||
      ![regexp -line {^Total power\s*:\s*(\S+)} $report -> solved_power]} {
    error "unparsed PSM report for $net: $report"
  }
  # The partitions' power must have reached the solver
  if {abs($solved_power - $level_power) > 0.01 * $level_power} {
    lappend failed [format "%s solved for %.1f mW, not %.1f mW" $net [expr {1e3 * $solved_power}] [expr {1e3 * $level_power}]]
  }
  set drop [expr {abs($drop)}]

  set channel [open $output/${level}_$net.csv]
  gets $channel
  set spot ""
  set spot_drop -1.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set cell_drop [expr {abs($voltage - [lindex $fields end])}]
    if {$cell_drop > $spot_drop} {
      set spot_drop $cell_drop
      set spot [format "%s at (%.1f, %.1f) um" [lindex $fields 0] [lindex $fields end-2] [lindex $fields end-1]]
    }
  }
  close $channel

  write_pg_spice -net $net $output/${level}_$net.sp
  set channel [open $output/${level}_$net.sp]
  set sources 0
  set off_pin 0
  set layers {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^V\S*\s+Node_(\S+)_(\d+)_(\d+)\s} $line -> layer x y]} {
      continue
    }
    incr sources
    dict incr layers $layer
    set inside 0
    foreach pin [dict get $pins $net] {
      lassign $pin pin_layer x0 y0 x1 y1
      if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr off_pin
    }
  }
  close $channel
  set pin_layers [lsort -unique [lmap pin [dict get $pins $net] {lindex $pin 0}]]
  puts [format "  %s: worst drop %.2f mV, average %.2f mV, limit %.1f mV (%.1f%% of %.1f V)" \
    $net [expr {1e3 * $drop}] [expr {1e3 * $average}] [expr {1e3 * $share * $supply}] $share_pct $supply]
  puts "    worst cell $spot"
  puts "    $sources sources on [dict keys $layers], under [llength [dict get $pins $net]] supply pins on $pin_layers, $off_pin elsewhere"
  if {$sources == 0 || $off_pin > 0} {
    lappend failed "$net sources not on its pins"
  }
  if {$drop > $share * $supply} {
    lappend failed [format "%s %.2f mV" $net [expr {1e3 * $drop}]]
  }
  lappend results $net $drop
}

# Results for the top's run, and the sum of both levels
set channel [open $output/$level.txt w]
puts $channel $results
close $channel
if {$level eq "sic_demod"} {
  foreach net {VDD VSS} {
    set sum [expr {[dict get $partition $net] + [dict get $results $net]}]
    puts [format "  %s of both levels: %.2f mV, limit %.1f mV (%.0f%%)" \
      $net [expr {1e3 * $sum}] [expr {1e3 * $total_limit * $supply}] [expr {100 * $total_limit}]]
    if {$sum > $total_limit * $supply} {
      lappend failed [format "%s of both levels %.2f mV" $net [expr {1e3 * $sum}]]
    }
  }
}

lappend failed {*}$rail_failures
if {[llength $failed]} {
  puts "ir_drop $level: FAIL ([join $failed {, }])"
  exit 1
}
puts "ir_drop $level: PASS"
