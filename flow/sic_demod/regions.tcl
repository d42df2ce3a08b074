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

# The chip path's cycle 4 in one place: the sum and chip-word registers of
# pass_seq, the subtract-and-saturate and header logic behind them and the
# broadcast registers bc_data that it feeds. Left to the placer, on the
# partitions of 53.84% (runs/relayout.rst), the broadcast registers went
# towards the partitions' drops (median x 1,836 um) while the sum registers
# stood at x 3,104 to 3,958 um, and the logic between them was stretched
# over the channel, so that its weak gates drove wires of up to 400 um and
# setup missed by 0.764 ns after three ECO rounds. The cycle's cells are the
# broadcast registers and their fan-in inside pass_seq back to registers.
# Their positions are compressed, order kept, into a box centred on the
# sum registers across the channel, wide enough that they take
# PASS_PATH_SHARE of it beside the cells already there. The broadcast then
# runs from there to the drops in cycle 5, a cycle of its own.
proc pass_path_cells {} {
  set block [ord::get_db_block]
  set members {}
  set queue {}
  foreach inst [cells_matching "u_pass_seq/*bc_data*" 1] {
    dict set members [$inst getName] $inst
    lappend queue $inst
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $members $name] || ![string match u_pass_seq/* $name]} {
          continue
        }
        set master [$source getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[regexp {sum_q|chip_word_q} $name]} {
            dict set members $name $source
          }
          continue
        }
        dict set members $name $source
        lappend queue $source
      }
    }
  }
  return [dict values $members]
}

set path_cells [pass_path_cells]
set path_area 0
set sum_x {}
foreach inst $path_cells {
  set master [$inst getMaster]
  set path_area [expr {$path_area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {sum_q} [$inst getName]] && [$master isSequential]} {
    lappend sum_x [lindex [$inst getLocation] 0]
  }
}
if {![llength $sum_x]} {
  utl::error FLW 916 "no sum_q register of u_pass_seq in the chip path"
}
set sum_x [lsort -integer $sum_x]
set centre [lindex $sum_x [expr {[llength $sum_x] / 2}]]
# Across the channel: from the partitions' north edges to the bank logic
# bands under the SRAM row
set bank_depth [expr {round($::env(BANK_LOGIC_DEPTH) * $dbu)}]
set path_ly [tcl::mathfunc::max {*}[lmap inst $partitions {expr {[[$inst getBBox] yMax] + $halo}}]]
set path_uy [tcl::mathfunc::min {*}[lmap entry $srams {expr {[[[lindex $entry 0] getBBox] yMin] - $halo - $depth - $bank_depth}}]]
if {$path_uy - $path_ly < 20 * $dbu} {
  utl::error FLW 917 "no channel for the chip path between the partitions and the bank logic"
}
set path_width [expr {round($path_area / $::env(PASS_PATH_SHARE) / ($path_uy - $path_ly))}]
set core [$block getCoreArea]
set path_lx [expr {max([$core xMin], $centre - $path_width / 2)}]
set path_ux [expr {min([$core xMax], $path_lx + $path_width)}]

# Order kept: each axis scaled into the box where the cells spread wider
proc squeeze {members axis lo hi} {
  set values [lmap inst $members {lindex [$inst getLocation] $axis}]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set edge [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set room [expr {$hi - $lo - $edge}]
  foreach inst $members value $values {
    if {$max - $min > $room} {
      set value [expr {$lo + round(double($value - $min) / ($max - $min) * $room)}]
    } else {
      set value [expr {max($lo, min($value, $hi - $edge))}]
    }
    set location [$inst getLocation]
    lset location $axis $value
    $inst setLocation {*}$location
  }
}
squeeze $path_cells 0 $path_lx $path_ux
squeeze $path_cells 1 $path_ly $path_uy
region_of pass_path $path_lx $path_ly $path_ux $path_uy $path_cells
puts [format "Chip path: %d cells, %.0f um2, centred on the sum registers at x %.1f um" \
  [llength $path_cells] [expr {$path_area / double($dbu) / $dbu}] [expr {$centre / double($dbu)}]]

# The other cells placed again around the chip path's cells, which are held
# where they were put. Moved into the box on top of the cells already there,
# the path's cells raised the box to about 85%, and global routing of the
# first base on this box ended with 1,198 overflowed resources around it
# (runs/relayout.rst). The other regions' members are moved after this, as
# before; held with the path, they stopped the placer at an overflow of 0.22
# that it could not spread (GPL-0305).
set held {}
foreach inst $path_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst [$inst getLocation]]
  }
}
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
set moved 0
foreach item $held {
  lassign $item inst location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved} {
  utl::error FLW 918 "the placement around the chip path moved $moved of its [llength $held] held cells"
}
puts "Chip path: [llength $held] cells held while the rest was placed again"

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

