# Layout picture data of one database, drawn by layout_picture.py

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Buses drawn with their routed wires, as a name and a pattern of net names
# The flow renames the nets behind the buffers it inserts, so each bus also
# takes the nets one or two of those buffers away from a named one. Buffers
# inside a module lead into its logic and are not followed.
if {[info exists ::env(PICTURE_BUSES)] && $::env(PICTURE_BUSES) ne ""} {
  set buses $::env(PICTURE_BUSES)
} elseif {$level eq "sic_demod"} {
  set buses {broadcast {^(root|part)_bc_} regeneration {^(part_)?rg_}}
} else {
  set buses {broadcast {^bc_} regeneration {^rg_}}
}

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu $level"

# Macros and standard cells
# A cell's group is the first level of its hierarchical name. Cells that the
# flow added at the top (buffers, clock tree, hold and diode cells) have none.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> group]} {
    set group -
  }
  puts $out "cell [string map {\\ {}} $group] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Nets of each bus
set taken [dict create]
foreach {bus pattern} $buses {
  set nets {}
  foreach net [$block getNets] {
    if {[regexp $pattern [string map {\\ {}} [$net getName]]] && ![dict exists $taken [$net getName]]} {
      lappend nets $net
      dict set taken [$net getName] $bus
    }
  }
  for {set hop 0} {$hop < 2} {incr hop} {
    set found {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {![regexp {^sg13g2_(buf|dlygate)} [$cell getName]] || [regexp {[^\\]/} [[$iterm getInst] getName]]} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [dict exists $taken [$next getName]]} {
            continue
          }
          lappend found $next
          dict set taken [$next getName] $bus
        }
      }
    }
    lappend nets {*}$found
  }

  # Routed wires, without vias
  set shape_count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![$shape isVia]} {
          puts $out "wire $bus [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          incr shape_count
        }
      }
    }
  }
  puts "layout_picture: $bus [llength $nets] nets, $shape_count wire shapes"
}
close $out
