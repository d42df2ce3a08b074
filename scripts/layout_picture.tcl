# Dumps the outline, the placed instances and the pins of a database for the
# layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match "RM_*" [$master getName]]} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*fill*" [$master getName]] || [string match "*tap*" [$master getName]]} {
    continue
  } elseif {[string match "sg13g2_slgcp*" [$master getName]] || [$inst isDoNotTouch]} {
    set kind gate
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
