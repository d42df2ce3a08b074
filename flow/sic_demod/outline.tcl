# Top outline from the views of the partition and the residual SRAM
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

# Width: four partitions and their channels
set site_width 0.48
set row_height 3.78
set core_width [expr {4 * $partition_width + 3 * $::env(PARTITION_CHANNEL)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# Height: the strip is DIE_ASPECT times wider than high, in whole rows
set margin $::env(TOP_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {$die_width / $::env(DIE_ASPECT) - 2 * $margin}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]

# One SRAM row along the north edge, the channel under it, then the
# partitions and the merge band
set twelve [expr {12 * $sram_width}]
if {$twelve > $core_width} {
  utl::error FLW 911 [format "the SRAM row needs %.1f um, the core is %.1f um wide" $twelve $core_width]
}
set channel [expr {$core_height - $sram_height - $partition_height - $::env(MERGE_BAND)}]
if {$channel < $::env(CHANNEL_MIN)} {
  utl::error FLW 914 [format "channel of %.1f um is below %.1f um" $channel $::env(CHANNEL_MIN)]
}

set ::env(DIE_AREA) [list 0 0 $die_width [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: die %.2f x %.2f um (%.3f:1, %.3f mm2), channel %.1f um, row gap %.1f um" \
  $die_width [expr {$core_height + 2 * $margin}] [expr {$die_width / ($core_height + 2 * $margin)}] \
  [expr {$die_width * ($core_height + 2 * $margin) / 1e6}] $channel [expr {$core_width - $twelve}]]
