# Residual SRAMs and partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc snap {value} {
  return [expr {round($value / 0.48) * 0.48}]
}

# Macros by name
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "user_demod" && [regexp {^u_demod(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" &&
            [regexp {_w(\d)_b(\d)/u_sram_(even|odd)/} [$inst getName] -> window bank half]} {
    dict set srams $window,$bank,$half $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $srams] != 12} {
  utl::error FLW 912 "found [dict size $partitions] partitions and [dict size $srams] residual SRAMs, expected 4 and 12"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0,0,even] getMaster]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pitch [expr {$partition_width + $::env(PARTITION_CHANNEL)}]

# Partitions side by side above the merge band
set partition_y [expr {$y0 + $::env(MERGE_BAND)}]
foreach index {0 1 2 3} {
  set left [snap [expr {$x0 + $index * $pitch}]]
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $left $partition_y] -orientation R0
}

# SRAM row along the north edge, pins facing south
# Pairs of the two windows alternate from west to east, W0 bank 0, W1 bank 0,
# W0 bank 1 and so on, three pairs each side of a gap at the centre, which
# the front end's pins and the fill path pass through.
set row_y [expr {$y1 - $sram_height}]
set order {{0 0} {1 0} {0 1} {1 1} {0 2} {1 2}}
# Only the outer pair of each half is snapped to the grid, and the pairs
# abut exactly, in database units. 0.38 um between two pairs left a PWell
# sliver between their nBuLay and NWell that the kit's well rules flag
# (NBL.c, NBL.d, NW.b1 on the routed top on eco5, runs/top_floorplan.rst),
# where abutting SRAMs are clean.
set grid [expr {round(0.48 * $dbu)}]
set sram_dbu [$sram_master getWidth]
set west_edge [expr {(([$core xMin] + $grid - 1) / $grid) * $grid}]
set east_edge [expr {([$core xMax] / $grid) * $grid}]
foreach slot {0 1 2 5 4 3} {
  if {$slot < 3} {
    set left $west_edge
    set west_edge [expr {$left + 2 * $sram_dbu}]
  } else {
    set left [expr {$east_edge - 2 * $sram_dbu}]
    set east_edge $left
  }
  lassign [lindex $order $slot] window bank
  # Exact, because snapping the odd SRAM to the tracks would overlap the pair
  place_macro -macro_name [[dict get $srams $window,$bank,even] getName] \
    -location [list [expr {$left / double($dbu)}] $row_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $srams $window,$bank,odd] getName] \
    -location [list [expr {($left + $sram_dbu) / double($dbu)}] $row_y] -orientation R0 -exact
}

# Each half of the row must come out as one abutted run
set edges {}
dict for {key inst} $srams {
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -integer -index 0 $edges]
for {set i 1} {$i < [llength $edges]} {incr i} {
  set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
  if {$i != 6 && $gap != 0} {
    utl::error FLW 913 "residual SRAMs $i and [expr {$i + 1}] from the west stand $gap database units apart, not abutted"
  }
}

# Keep-out under each half of the row; the SRAMs abut
foreach side {west east} {
  set low 1e9
  set high -1e9
  dict for {key inst} $srams {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {($side eq "west") == ($centre < ($x0 + $x1) / 2.0)} {
      set low [expr {min($low, [$box xMin] / double($dbu))}]
      set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
  }
  create_blockage -region [list [expr {max($x0, $low - $halo)}] [expr {$row_y - $halo}] \
    [expr {min($x1, $high + $halo)}] $y1]
}
foreach index {0 1 2 3} {
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# The stock macro placer runs right after this file even though every macro
# is fixed, and its area check stops on the keep-outs made here
# (MPL-0065), so it is skipped in this session.
rename rtl_macro_placer stock_macro_placer
proc rtl_macro_placer {args} {
  puts "Every macro is placed by macros.tcl: rtl_macro_placer skipped"
}
