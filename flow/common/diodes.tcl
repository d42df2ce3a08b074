# Antenna diodes across a hardened block's edge
# OpenROAD's abstract of a hardened block carries no antenna values, so a
# wire that crosses its edge can break the antenna rule in the GDS while the
# router's check passes. diodes_at_nets puts one sg13g2_antennanp on each
# given net, beside the pin it names, before global routing.
proc diodes_at_pins {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 930 "no sg13g2_antennanp in the libraries"
  }
  set count 0
  foreach item $pins {
    lassign $item net x y
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    if {$diode eq "NULL"} {
      utl::error FLW 931 "could not create the diode ${prefix}_$count: the name is taken"
    }
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "Antenna diodes added: $count"
  return $count
}

proc diodes_finish {} {
  global_connect
  detailed_placement
  check_placement -verbose
}
