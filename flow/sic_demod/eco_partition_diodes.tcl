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

proc eco_report_diodes {report reach prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {int($reach * $dbu)}]
  set points [eco_diode_markers $report $dbu]
  set cells {}
  set outside 0
  foreach point $points {
    lassign [split $point ","] x y
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] &&
          ![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
        set found 1
      }
    }
    if {!$found} {
      incr outside
    }
  }
  set pins {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set near 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          continue
        }
        lassign [$other getAvgXY] ok dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach_dbu} {
          set near 1
        }
      }
      if {!$near} {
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
eco_report_diodes $::env(ECO_DIODE_REPORT) $diode_reach [file tail $::env(ECO_RESULTS)]_strict_diode
