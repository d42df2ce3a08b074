# Context SRAM along the south edge, centred, mirrored so that its pins face
# the logic to the north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  utl::error FLW 903 "expected one context SRAM, found [llength $srams]"
}
set sram [lindex $srams 0]

set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set x [expr {round(($core_x0 + $core_x1 - $width) / 2.0 / 0.48) * 0.48}]
set y $core_y0
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MX

# Keep-out around the SRAM, from where the placer snapped it
set box [$sram getBBox]
create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
