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

# The rank in columns east of the drop point of u_demod<RANK_START_DROP>,
# one for each of its four lanes and one for its sequencer, laid west to
# east in the order lane 0, lane 1, sequencer, lane 2, lane 3, each going
# on past a drop point that it would reach into.
# A lane is its report list (power_q and report_q, 24 slots), its used
# flags and count, its best_power_q, best_user_q and best_found_q and the
# select between them: the compare, the candidate test and the update
# enable. Left to the placer, each list's power bits ran out along the
# channel towards the trunk repeaters that feed them (x 866 to 7,554 um,
# median 5,074 um) while the report registers, used flags and best_user_q
# stayed beside the rank's sequencer (x 3,476 to 5,004 um). One lane's select
# was split between x 7,300 and x 4,650 um, and its worst path crossed the
# 2.7 mm between them four times (runs/relayout.rst). The lane's cells are
# the fan-in of its best_found_q inside u_rank, back through its own state
# registers and stopped at every other register; a cell that more than one
# lane reaches (the sequencer's decodes) goes with the rest of the rank, the
# sequencer and the order registers, into the sequencer's column. Each
# column's width gives its cells RANK_LANE_SHARE (a lane) or
# RANK_SEQUENCER_SHARE of it, from the partitions' north edges to the bank
# logic. The columns are laid after the placement around the chip path,
# where the placer leaves the channel nearly empty (x 5,540 to 7,160 um
# held 3,758 um2 of other cells, and x 7,653 to 8,438 um none), since the
# placer does not converge around cells held at these shares. The reports
# come from the trunk repeaters' registers and the users go back to them, a
# cycle of their own each way; the step enables and the users cross from
# and to pass_seq at the channel's centre.
proc rank_lanes {} {
  set block [ord::get_db_block]
  set state {u_rank/power_q* u_rank/report_q* u_rank/best_power_q* u_rank/best_user_q*
    u_rank/best_found_q* u_rank/used_q* u_rank/count_q*}
  set seeds {}
  foreach inst [cells_matching "u_rank/best_found_q*" 1] {
    if {![regexp {best_found_q\\?\[(\d+)} [$inst getName] -> lane]} {
      utl::error FLW 919 "no lane index in [$inst getName]"
    }
    lappend seeds [list $lane $inst]
  }
  set seeds [lsort -integer -index 0 $seeds]
  if {[llength $seeds] != 4} {
    utl::error FLW 920 "[llength $seeds] best_found_q registers in u_rank, expected 4"
  }
  set owners {}
  foreach entry $seeds {
    lassign $entry lane seed
    set seen [dict create [$seed getName] $seed]
    set queue [list $seed]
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
          set master [$source getMaster]
          if {[dict exists $seen $name] || ![string match u_rank/* $name] || [$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            set own 0
            foreach pattern $state {
              if {[string match $pattern $name]} {
                set own 1
              }
            }
            if {!$own} {
              continue
            }
          }
          dict set seen $name $source
          lappend queue $source
        }
      }
    }
    dict for {name inst} $seen {
      dict lappend owners $name [list $lane $inst]
    }
  }
  set lanes [dict create 0 {} 1 {} 2 {} 3 {}]
  set shared 0
  dict for {name entries} $owners {
    if {[llength $entries] > 1} {
      incr shared
      continue
    }
    lassign [lindex $entries 0] lane inst
    dict lappend lanes $lane $inst
  }
  puts "Rank lanes: [llength [dict keys $owners]] cells reached, $shared shared by lanes and left free"
  return $lanes
}

# A column's cells spread evenly over it: compressed with their order kept,
# as the chip path's are, a lane's two clusters (its list and its select)
# would stack to many times a bin's capacity. The cells are cut by x into
# slices of equal area, each about 30 um wide, and each slice's cells are
# laid by y along its rows, at even area.
proc spread {members lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {int(($uy - $ly) / $row_height)}]
  set items {}
  set total 0.0
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend items [list $inst $x $y $area [$master getWidth]]
    set total [expr {$total + $area}]
  }
  set items [lsort -integer -index 1 $items]
  set slices [expr {max(1, round(($ux - $lx) / (30.0 * $dbu)))}]
  set slice_width [expr {($ux - $lx) / double($slices)}]
  set done 0.0
  set slice 0
  set group {}
  foreach item $items {
    lappend group $item
    set done [expr {$done + [lindex $item 3]}]
    if {$done >= ($slice + 1) * $total / $slices || $item eq [lindex $items end]} {
      set sx [expr {$lx + $slice * $slice_width}]
      set group [lsort -integer -index 2 $group]
      set group_area 0.0
      foreach entry $group {
        set group_area [expr {$group_area + [lindex $entry 3]}]
      }
      set length [expr {$rows * $slice_width}]
      set laid 0.0
      foreach entry $group {
        lassign $entry inst x y area width
        set at [expr {($laid + $area / 2.0) / $group_area * $length}]
        set laid [expr {$laid + $area}]
        set row [expr {min($rows - 1, int($at / $slice_width))}]
        set offset [expr {$at - $row * $slice_width - $width / 2.0}]
        set new_x [expr {round(max($sx, min($sx + $offset, $sx + $slice_width - $width)))}]
        $inst setLocation $new_x [expr {$ly + $row * $row_height}]
      }
      set group {}
      incr slice
    }
  }
}

set lanes [rank_lanes]
set drop_half [expr {round($::env(DROP_POINT_WIDTH) * $dbu / 2.0)}]
set drop_spans {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set drop_spans $index [list [expr {$centre - $drop_half}] [expr {$centre + $drop_half}]]
}
if {![dict exists $drop_spans $::env(RANK_START_DROP)]} {
  utl::error FLW 922 "RANK_START_DROP is '$::env(RANK_START_DROP)', which names no partition"
}
set rank_gap [expr {5 * $dbu}]
set column_lx [expr {[lindex [dict get $drop_spans $::env(RANK_START_DROP)] 1] + $rank_gap}]
set in_lane {}
dict for {lane members} $lanes {
  foreach inst $members {
    dict set in_lane [$inst getName] 1
  }
}
set rest {}
foreach inst [cells_matching "u_rank/*"] {
  if {![dict exists $in_lane [$inst getName]]} {
    lappend rest $inst
  }
}
set columns [list lane_0 [dict get $lanes 0] $::env(RANK_LANE_SHARE) lane_1 [dict get $lanes 1] $::env(RANK_LANE_SHARE) \
  sequencer $rest $::env(RANK_SEQUENCER_SHARE) lane_2 [dict get $lanes 2] $::env(RANK_LANE_SHARE) \
  lane_3 [dict get $lanes 3] $::env(RANK_LANE_SHARE)]
set rank_area 0.0
set column_boxes {}
foreach {name members share} $columns {
  if {[llength $members] < 500} {
    utl::error FLW 921 "rank column $name has only [llength $members] cells"
  }
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {round($area / $share / ($path_uy - $path_ly))}]
  # A column that would reach into a drop point goes on past it
  dict for {index span} $drop_spans {
    lassign $span drop_lx drop_ux
    if {$column_lx < $drop_ux + $rank_gap && $column_lx + $width > $drop_lx - $rank_gap} {
      set column_lx [expr {$drop_ux + $rank_gap}]
    }
  }
  set column_ux [expr {$column_lx + $width}]
  if {$column_ux > [$core xMax]} {
    utl::error FLW 923 [format "rank column %s would end at x %.1f um, past the core" $name [expr {$column_ux / double($dbu)}]]
  }
  spread $members $column_lx $path_ly $column_ux $path_uy
  region_of rank_$name $column_lx $path_ly $column_ux $path_uy $members
  puts [format "Rank %s: %d cells, %.0f um2 at %.2f" $name [llength $members] [expr {$area / double($dbu) / $dbu}] $share]
  lappend column_boxes [list $column_lx $column_ux]
  set rank_area [expr {$rank_area + $area}]
  set column_lx $column_ux
}
# What the placer had left in the columns, which detailed placement moves
set others 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match u_rank/* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $path_ly || $y >= $path_uy} {
    continue
  }
  foreach span $column_boxes {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set others [expr {$others + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
puts [format "Rank: %.0f um2 in %d columns, %.0f um2 of other cells inside them" \
  [expr {$rank_area / double($dbu) / $dbu}] [llength $column_boxes] [expr {$others / double($dbu) / $dbu}]]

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

