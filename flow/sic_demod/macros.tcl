# Residual SRAMs and partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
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
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pitch [expr {$partition_width + $::env(PARTITION_CHANNEL)}]

# Partitions side by side above the merge band
set partition_y [expr {$y0 + $::env(MERGE_BAND)}]
foreach index {0 1 2 3} {
  set left [snap [expr {$x0 + $index * $pitch}]]
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $left $partition_y] -orientation R0
  dict set partition_centre $index [expr {$left + $partition_width / 2.0}]
}
set partition_top [expr {$partition_y + $partition_height}]

# SRAM rows
# Window 1 is mirrored so that both rows face the channel with their pins.
set row_y(1) [expr {$partition_top + $::env(PARTITION_SPACE)}]
set row_y(0) [expr {$y1 - $sram_height}]
set orientation(0) R0
set orientation(1) MX
foreach window {0 1} {
  foreach bank {0 1 2} {
    # A bank's pair sits between two drop gaps, even SRAM to the west
    set middle [expr {([dict get $partition_centre $bank] + [dict get $partition_centre [expr {$bank + 1}]]) / 2.0}]
    set sram_x(even) [snap [expr {$middle - $sram_width}]]
    set sram_x(odd) [expr {$sram_x(even) + $sram_width}]
    foreach half {even odd} {
      set inst [dict get $srams $window,$bank,$half]
      # Exact, because snapping the odd SRAM to the tracks would overlap the pair
      place_macro -macro_name [$inst getName] -location [list $sram_x($half) $row_y($window)] \
        -orientation $orientation($window) -exact
    }
    # Keep-out around the pair as placed; the two abut
    set west [[dict get $srams $window,$bank,even] getBBox]
    set east [[dict get $srams $window,$bank,odd] getBBox]
    create_blockage -region [list [expr {[$west xMin] / double($dbu) - $halo}] [expr {[$west yMin] / double($dbu) - $halo}] \
      [expr {[$east xMax] / double($dbu) + $halo}] [expr {min($y1, [$east yMax] / double($dbu) + $halo)}]]
  }
}
foreach index {0 1 2 3} {
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Trial, off by default (STRIP_KEEPOUT = 1 turns it on): no cells in the
# strip under a window 1 pair, nor in the channels between the partitions,
# which lie under the pairs. It was meant to keep the hub's cells from
# reaching the channel across SRAM row 1 (the 1,591 detailed-routing
# violations over u_bank_w1_b1 in the first routed top), but the hub then
# crowded the channel above the centre pair: global routing ended with 421
# tiles over against 54, and setup on the global routes read -13.20 ns
# against -9.08 ns (variant strip, runs/top_routing.rst).
if {[info exists ::env(STRIP_KEEPOUT)] && $::env(STRIP_KEEPOUT)} {
  foreach bank {0 1 2} {
    set west [[dict get $srams 1,$bank,even] getBBox]
    set east [[dict get $srams 1,$bank,odd] getBBox]
    create_blockage -region [list [expr {[$west xMin] / double($dbu) - $halo}] $partition_top \
      [expr {[$east xMax] / double($dbu) + $halo}] $row_y(1)]
  }
  foreach index {0 1 2} {
    set west [[dict get $partitions $index] getBBox]
    set east [[dict get $partitions [expr {$index + 1}]] getBBox]
    create_blockage -region [list [expr {[$west xMax] / double($dbu)}] $partition_y \
      [expr {[$east xMin] / double($dbu)}] $partition_top]
  }
}

# The stock macro placer runs right after this file even though every macro
# is fixed, and its area check stops on the keep-outs made here
# (MPL-0065), so it is skipped in this session.
rename rtl_macro_placer stock_macro_placer
proc rtl_macro_placer {args} {
  puts "Every macro is placed by macros.tcl: rtl_macro_placer skipped"
}
