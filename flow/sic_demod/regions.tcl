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

proc cells_matching {pattern {registers_only 0} {optional 0}} {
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
  if {![llength $found] && !$optional} {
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
# short enough for the 6.6 ns clock-to-output. R0 faces its pins south.
foreach entry $srams {
  lassign $entry inst bank window index half
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 915 "[$inst getName] is not placed R0"
  }
  set ly [expr {[$box yMin] - $halo - $depth}]
  set uy [expr {[$box yMin] - $halo}]
  set registers [cells_matching "$bank/*rd_${half}_q*" 1]
  region_of read_${window}_${index}_$half [$box xMin] $ly [$box xMax] $uy $registers
  under_pins $inst $registers [$box xMin] [$box xMax]
}

# Each bank's other cells in a band below its two SRAMs' read registers
# The placer had pulled the read decode of u_bank_w1_b2 4 mm west towards
# pass_seq, and its wire back to B_MEN missed setup by 0.91 ns (trial rep,
# runs/top_floorplan.rst).
set bank_depth [expr {round($::env(BANK_LOGIC_DEPTH) * $dbu)}]
foreach bank [lsort -unique [lmap entry $srams {lindex $entry 1}]] {
  set lx {}
  set ux {}
  foreach entry $srams {
    lassign $entry inst name
    if {$name ne $bank} {
      continue
    }
    set box [$inst getBBox]
    lappend lx [$box xMin]
    lappend ux [$box xMax]
    set uy [expr {[$box yMin] - $halo - $depth}]
  }
  set members {}
  foreach inst [cells_matching "$bank/*"] {
    if {[[$inst getMaster] isBlock] ||
        ([[$inst getMaster] isSequential] && [regexp {rd_(?:even|odd)_q} [$inst getName]])} {
      continue
    }
    lappend members $inst
  }
  region_of logic_$bank [tcl::mathfunc::min {*}$lx] [expr {$uy - $bank_depth}] \
    [tcl::mathfunc::max {*}$ux] $uy $members
}

# Drop point above each partition's north pin group: its trunk repeater and
# the other registers that serve that partition alone (DROP_POINT_CELLS,
# with % for the partition's index)
set drop_half [expr {round($::env(DROP_POINT_WIDTH) * $dbu / 2.0)}]
set drop_depth [expr {round($::env(DROP_POINT_DEPTH) * $dbu)}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set members {}
  foreach pattern $::env(DROP_POINT_CELLS) {
    set pattern [string map [list % $index] $pattern]
    lappend members {*}[cells_matching $pattern 0 [expr {![string match u_rep* $pattern]}]]
  }
  region_of drop_$index [expr {$centre - $drop_half}] [expr {[$box yMax] + $halo}] \
    [expr {$centre + $drop_half}] [expr {[$box yMax] + $halo + $drop_depth}] $members
}
