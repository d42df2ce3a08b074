# Partition outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops count at the area of their scan twins, which replace them right
# after the floorplan is made
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]] && ![regexp {sync/stage1\$} [$inst getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  # The floorplan's tie fanout repair gives each load of a tie cell a tie
  # cell of its own, so a tie cell counts once for each load
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    # ABC's buffers are removed right after the floorplan is made, so they
    # take no part in the utilization
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set margin $::env(PARTITION_MARGIN)
set core_width [expr {floor(($::env(PARTITION_WIDTH) - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

# The width sets the strip's aspect ratio at the top, and the residual
# buffer's bank pairs and drop gaps follow its pitch. The height follows from
# the utilization unless the outline has been frozen.
if {[info exists ::env(PARTITION_HEIGHT)]} {
  set core_height [expr {floor(($::env(PARTITION_HEIGHT) - 2 * $margin) / $row_height) * $row_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(PARTITION_UTILIZATION)}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
