# A diode beside each gate that the strict antenna deck marks
# (the top's second timing ECO round, after its repairs)
#
# The top's flow puts an sg13g2_antennanp beside each gate that a partition
# output drives before global routing (pre_global_route.tcl), since the
# partition's abstract has no antenna values. The hold repairs after it put
# delay cells between the partition's pin and those gates, and the diodes
# stayed behind them: in the routed top of the first ECO round (teco), 532
# of the 737 gates on partition output nets had no diode within 20 um. The
# kit's antenna deck made stricter (scripts/antenna_strict.sh) marks only
# some of them, where the partition's own wiring of the net is long: on the
# rebuilt base, 8 delay cells at u_rep0, u_rep1 and u_rep2 on part_rg_data,
# 3 of them over the ratio of 220 (up to 248). A diode beside each of the 532
# took 1,059 nets to route again, and the router then ran signal wires over
# the partitions (82 shorts after its rounds), so the diodes go only where
# the deck's report (ECO_DIODE_REPORT, its antenna.lyrdb) puts a marker: each
# input pin of a cell that holds a marker's gate gets a diode of its own,
# unless one on its net stands within ECO_DIODE_REACH um (default 5). The
# round then legalizes the new cells and routes their nets.
set diode_reach 5
if {[info exists ::env(ECO_DIODE_REACH)] && $::env(ECO_DIODE_REACH) ne ""} {
  set diode_reach $::env(ECO_DIODE_REACH)
}
# ECO_DIODE_BLOCK_PINS (default 0, off): a marker inside a partition or an
# SRAM is a gate behind one of its input pins, which the top cannot reach;
# the N input pins of that block nearest the marker then get a diode each
# on the top's net beside the pin, unless one stands within reach. On
# meco4's GDS, 18 of the 28 marked gates lay inside blocks: the worst four
# (ratio up to 542) just inside the partitions' north edge, the others in
# SRAMs at the channel's north side.
# ECO_DIODE_BLOCK_INSTS (a glob, default *) limits that to some blocks: in
# meco6 the diodes on SRAM inputs took two of them over their slew limit.
set diode_block_pins 0
if {[info exists ::env(ECO_DIODE_BLOCK_PINS)] && $::env(ECO_DIODE_BLOCK_PINS) ne ""} {
  set diode_block_pins $::env(ECO_DIODE_BLOCK_PINS)
}
set ::diode_block_insts *
if {[info exists ::env(ECO_DIODE_BLOCK_INSTS)] && $::env(ECO_DIODE_BLOCK_INSTS) ne ""} {
  set ::diode_block_insts $::env(ECO_DIODE_BLOCK_INSTS)
}
# ECO_DIODE_BLOCK_DB (optional): the routed database of the partition whose
# instances hold markers. A marker inside an instance of it is mapped into
# the partition's own layout, the partition's cells under the marker are
# found there, and the instance's input pins whose nets reach those cells
# get a diode each on the top's net beside the pin, in place of the
# ECO_DIODE_BLOCK_PINS nearest pins (which stay the fallback where no cell
# is found). On neco2 the three pins nearest the gate marked inside
# u_demod1 (bc_data[41] to [43]) were not its pin: the gate is a delay cell
# of the partition, hold13532, on bc_data[36] (runs/relayout.rst).
set ::diode_block_db ""
if {[info exists ::env(ECO_DIODE_BLOCK_DB)] && $::env(ECO_DIODE_BLOCK_DB) ne ""} {
  set ::diode_block_db $::env(ECO_DIODE_BLOCK_DB)
  if {![file readable $::diode_block_db]} {
    utl::error FLW 967 "ECO diodes: no readable partition database $::diode_block_db (ECO_DIODE_BLOCK_DB)"
  }
}
set ::diode_block_block ""

# The input ports of the partition whose nets reach its cells under the
# point x y of the top (dbu), or an empty list where the instance is not
# of that partition or no cell lies there
proc eco_diode_block_ports {holder x y} {
  if {$::diode_block_db eq ""} {
    return {}
  }
  if {$::diode_block_block eq ""} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::diode_block_db
    set ::diode_block_block [[$db getChip] getBlock]
  }
  set inner $::diode_block_block
  if {[[$holder getMaster] getName] ne [$inner getName]} {
    return {}
  }
  if {[$holder getOrient] ne "R0"} {
    utl::error FLW 968 "ECO diodes: [$holder getName] is placed [$holder getOrient], not R0"
  }
  lassign [$holder getLocation] ox oy
  set die [$inner getDieArea]
  set lx [expr {$x - $ox + [$die xMin]}]
  set ly [expr {$y - $oy + [$die yMin]}]
  set ports {}
  foreach inst [$inner getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $lx || $lx > [$box xMax] || [$box yMin] > $ly || $ly > [$box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set ports [$bterm getName] [$inst getName]
        }
      }
    }
  }
  return $ports
}

if {![info exists ::env(ECO_DIODE_REPORT)] || ![file readable $::env(ECO_DIODE_REPORT)]} {
  utl::error FLW 965 "ECO diodes: no readable report of the strict antenna deck (ECO_DIODE_REPORT)"
}

# Centres of the markers' polygons, in dbu
proc eco_diode_markers {report dbu} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set points {}
  foreach {match body} [regexp -all -inline {polygon: \(([^)]*)\)} $text] {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach corner [split $body ";"] {
      lassign [split $corner ","] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    if {$n == 0} {
      utl::error FLW 966 "ECO diodes: unreadable marker polygon '$body' in $report"
    }
    dict set points [expr {round($sx / $n * $dbu)}],[expr {round($sy / $n * $dbu)}] 1
  }
  return [dict keys $points]
}

# True when a diode on net stands within reach (dbu) of x y
proc eco_diode_near {net x y reach_dbu} {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$other getAvgXY] ok dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach_dbu} {
      return 1
    }
  }
  return 0
}

proc eco_report_diodes {report reach prefix block_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {int($reach * $dbu)}]
  set points [eco_diode_markers $report $dbu]
  set cells {}
  set outside 0
  set pins {}
  set pin_nets {}
  foreach point $points {
    lassign [split $point ","] x y
    set found 0
    set holder ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        if {![[$inst getMaster] isBlock]} {
          dict set cells [$inst getName] $inst
          set found 1
        } else {
          set holder $inst
        }
      }
    }
    if {$found} {
      continue
    }
    incr outside
    if {$block_pins == 0 || $holder eq "" || ![string match $::diode_block_insts [$holder getName]]} {
      continue
    }
    # The block's input pins on the nets of its cells under the marker
    set ports [eco_diode_block_ports $holder $x $y]
    if {[dict size $ports]} {
      dict for {port cell} $ports {
        set iterm [$holder findITerm $port]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          utl::error FLW 969 "ECO diodes: [$holder getName] has no connected pin $port"
        }
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok px py
        if {[dict exists $pin_nets [$net getName]] || [eco_diode_near $net $px $py $reach_dbu]} {
          continue
        }
        dict set pin_nets [$net getName] 1
        lappend pins [list $net $px $py]
        puts [format "ECO diodes: %s/%s on %s, the pin of the partition's %s under the marker at (%.2f, %.2f)" \
          [$holder getName] $port [$net getName] $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      continue
    }
    # The block's input pins nearest the marker
    set near {}
    foreach iterm [$holder getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      lappend near [list [expr {abs($px - $x) + abs($py - $y)}] $iterm $px $py]
    }
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$block_pins - 1}]] {
      lassign $entry d iterm px py
      set net [$iterm getNet]
      if {[dict exists $pin_nets [$net getName]] || [eco_diode_near $net $px $py $reach_dbu]} {
        continue
      }
      dict set pin_nets [$net getName] 1
      lappend pins [list $net $px $py]
      puts [format "ECO diodes: %s/%s on %s, %.1f um from the marker at (%.2f, %.2f)" [$holder getName] \
        [[$iterm getMTerm] getName] [$net getName] [expr {double($d) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {![eco_diode_near $net $x $y $reach_dbu]} {
        lappend pins [list $net $x $y]
        puts "ECO diodes: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  puts "ECO diodes: [llength $points] markers in $report, [dict size $cells] top-level cells hold them, $outside lie inside a partition or macro; [llength $pins] pins get a diode"
  if {[llength $pins] > 0} {
    diodes_at_pins $pins $prefix
  }
}

source $::env(FLOW_DIR)/common/diodes.tcl
eco_report_diodes $::env(ECO_DIODE_REPORT) $diode_reach [file tail $::env(ECO_RESULTS)]_strict_diode $diode_block_pins
