# Top outline from the views of the partition and the residual SRAM
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no view of $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size user_demod] partition_width partition_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] sram_width sram_height

# Core: four partitions side by side, and north of them the window 1 row, the
# channel and the window 0 row
set site_width 0.48
set row_height 3.78
set core_width [expr {4 * $partition_width + 3 * $::env(PARTITION_CHANNEL)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$::env(MERGE_BAND) + $partition_height + $::env(PARTITION_SPACE) \
  + 2 * $sram_height + $::env(CHANNEL_HEIGHT)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The bank pair of two SRAMs has to fit between two drop gaps
set gap [expr {$partition_width + $::env(PARTITION_CHANNEL) - 2 * $sram_width}]
if {$gap < 160} {
  utl::error FLW 911 [format "drop gap of %.1f um is below 160 um: the partition is too narrow" $gap]
}

set margin $::env(TOP_MARGIN)
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: die %.2f x %.2f um, partitions %.2f x %.2f um, drop gap %.1f um" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
  $partition_width $partition_height $gap]
