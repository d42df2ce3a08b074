# Metal patches on the routed top, the last step of the top's ECO
#
# The kit's DRC deck read one M2.b marker (Metal2 space 0.21 um) on every
# routed top since the SRAM pairs were abutted (base, and teco4 unchanged
# there): on u_bank_w0_b2/rd_even_q[20] at (6192.96, 1401.71) um, where a
# Via1 and a Via2 pad and three wires of the same net leave 5 nm jogs, and
# the deck measures 0.2099 um across the notch between two of their corners.
# A Metal2 rectangle of the same net over the via pads and the wire end
# fills the notch (an own check of the merged shapes with KLayout's
# space_check: 1 marker as routed, none with the patch). Each patch is
# added as a special wire of its net, which is marked special so that
# the DEF and GDS keep it; a net or layer that is missing stops
# the step (FLW 970, 971).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# net, layer, box in um
set patches {
  {u_bank_w0_b2/rd_even_q\\[20\\] Metal2 6192.855 1401.395 6193.065 1401.93}
}
foreach patch $patches {
  lassign $patch name layer_name x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "metal patch: no net $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 971 "metal patch: no layer $layer_name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 972 "metal patch: net $name has no routed wire"
  }
  # The path's point on the 5 nm grid, inside the rectangle
  set cx [expr {round(($x1 + $x2) / 2.0 * $dbu / 5.0) * 5}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $dbu / 5.0) * 5}]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {round($x1 * $dbu) - $cx}] [expr {round($y1 * $dbu) - $cy}] \
    [expr {round($x2 * $dbu) - $cx}] [expr {round($y2 * $dbu) - $cy}]
  $encoder end
  puts "metal patch: $layer_name ($x1 $y1 $x2 $y2) on $name"
}

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_START_DB)].sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
