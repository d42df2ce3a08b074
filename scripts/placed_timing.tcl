# Slow-corner timing of a placed level from the placer's parasitic estimate,
# grouped by start and end register, and again after a repair_timing when
# PLACED_REPAIR is 1 (the database is not written back)
set results $::env(PLACED_RESULTS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [list $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
if {[info exists ::env(PLACED_VIEWS)]} {
  read_liberty $::env(PLACED_VIEWS)/user_demod_slow.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

proc path_groups {} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} $from {} from
    regsub -all {\[[0-9]+\]} $to {} to
    regsub {/[A-Z_]+$} $to {} to
    set key "$from -> $to"
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
      set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]
      dict set groups $key [list $slack $count]
    } else {
      dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
  }
  foreach key [lsort -command {apply {{a b} {expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}}}} \
      [lmap k [dict keys $groups] {list $k [lindex [dict get $groups $k] 0]}]] {
    lassign $key name slack
    puts [format "%8.3f %5d %s" $slack [lindex [dict get $groups $name] 1] $name]
  }
}

puts "placed database"
report_wns
report_tns
path_groups

if {[info exists ::env(PLACED_REPAIR)] && $::env(PLACED_REPAIR) == 1} {
  repair_timing -setup -skip_pin_swap
  estimate_parasitics -placement
  puts "after repair_timing in this session"
  report_wns
  report_tns
  path_groups
}
