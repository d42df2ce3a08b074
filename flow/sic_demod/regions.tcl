# Placement regions that hold the chip path next to the macros
# Regions with instance groups make the global placer diverge (GPL-0304) and
# the detailed placer stop (DPL-0017) or hang on this OpenROAD, so each region
# is recorded without a group after global placement, and its members are
# moved into it there. Detailed placement then legalizes them in place, and
# the floorplan check holds every read register to its reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(READ_REGISTER_DEPTH) * $dbu)}]

proc cells_matching {pattern {registers_only 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    if {$registers_only && ![[$inst getMaster] isSequential]} {
      continue
    }
    lappend found $inst
  }
  if {![llength $found]} {
    utl::error FLW 913 "no cell matches $pattern"
  }
  return $found
}

# Each read register bit also goes right below or above its own A_DOUT pin
proc under_pins {sram members lx ux} {
  foreach inst $members {
    if {![regexp {rd_(?:even|odd)_q\D*(\d+)} [$inst getName] -> bit]} {
      continue
    }
    set pin [$sram findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x
    lassign [$inst getLocation] old_x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {max($lx, min($x - $width / 2, $ux - $width))}] $y
  }
}

proc region_of {name lx ly ux uy members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {max($lx, min($x, $ux - [$master getWidth]))}]
    set y [expr {max($ly, min($y, $uy - [$master getHeight]))}]
    $inst setLocation $x $y
  }
  puts [format "Region %s: %d cells in (%.1f %.1f) (%.1f %.1f) um" $name [llength $members] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}

# Macros by name
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "user_demod"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock] && [regexp {^(u_\w+_w(\d)_b(\d))/u_sram_(even|odd)/} [$inst getName] -> bank window index half]} {
    lappend srams [list $inst $bank $window $index $half]
  }
}

# Read registers along each SRAM's pin edge, so that every A_DOUT wire stays
# short enough for the 6.6 ns clock-to-output. R0 faces its pins south, MX north.
set row_top 0
foreach entry $srams {
  lassign $entry inst bank window index half
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set ly [expr {[$box yMin] - $halo - $depth}]
    set uy [expr {[$box yMin] - $halo}]
  } else {
    set ly [expr {[$box yMax] + $halo}]
    set uy [expr {[$box yMax] + $halo + $depth}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  set registers [cells_matching "$bank/*rd_${half}_q*" 1]
  region_of read_${window}_${index}_$half [$box xMin] $ly [$box xMax] $uy $registers
  under_pins $inst $registers [$box xMin] [$box xMax]
}

# Trunk repeaters in the drop gap above each partition, as wide as the gap
# between the window 1 SRAMs next to it
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [$box getDX]
  foreach entry $srams {
    set sram_box [[lindex $entry 0] getBBox]
    if {[[lindex $entry 0] getOrient] ne "MX"} {
      continue
    }
    if {[$sram_box xMin] >= $centre} {
      set reach [expr {min($reach, [$sram_box xMin] - $centre)}]
    } elseif {[$sram_box xMax] <= $centre} {
      set reach [expr {min($reach, $centre - [$sram_box xMax])}]
    }
  }
  set reach [expr {$reach - $halo}]
  region_of trunk_$index [expr {$centre - $reach}] [expr {[$box yMax] + $halo}] [expr {$centre + $reach}] $row_top \
    [cells_matching "u_rep$index/*"]
}
