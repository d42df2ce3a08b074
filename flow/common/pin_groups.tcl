# Pin placement procedures of both levels

# Names of the block's ports that match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 902 "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Keeps the ports on one stretch of an edge, centred on a point in um
proc pin_span {edge centre width patterns} {
  set from [expr {max(0.0, $centre - $width / 2.0)}]
  set to [expr {$centre + $width / 2.0}]
  set_io_pin_constraint -region $edge:$from-$to -pin_names [port_names $patterns]
  puts [format "Pins %s on %s from %.1f to %.1f um" $patterns $edge $from $to]
}

# Places the ports at once, so that placement starts from the real pin sites
proc place_constrained_pins {} {
  place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)
}
