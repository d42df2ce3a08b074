# A diode beside each gate that a partition drives, again after the repairs
# (the top's second timing ECO round, after its repairs)
#
# The top's flow puts an sg13g2_antennanp beside each gate that a partition
# output drives before global routing (pre_global_route.tcl), since the
# partition's abstract has no antenna values. The hold repairs after it put
# delay cells between the partition's pin and those gates, and the diodes
# stayed behind them: in the routed top of this ECO's start, 532 of the 737
# gates on partition output nets had no diode within 20 um, and the kit's
# antenna deck made stricter (scripts/antenna_strict.sh) marked such delay
# cells at u_rep0 and u_rep1 on part_rg_data up to a ratio of 248 (the
# rebuilt top, variant base). This step gives every such gate without a
# diode on its net within ECO_DIODE_REACH um (default 20) a diode of its
# own; the round then legalizes the new cells and routes their nets.
set diode_reach 20
if {[info exists ::env(ECO_DIODE_REACH)] && $::env(ECO_DIODE_REACH) ne ""} {
  set diode_reach $::env(ECO_DIODE_REACH)
}

proc eco_partition_diodes {reach prefix} {
  set block [ord::get_db_block]
  set reach_dbu [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set pins {}
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "user_demod"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set diodes {}
      set loads {}
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isOutputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] ok x y
        if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [list $x $y]
        } else {
          lappend loads [list $x $y]
        }
      }
      foreach load $loads {
        incr gates
        lassign $load x y
        set near 0
        foreach diode $diodes {
          lassign $diode dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach_dbu} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend pins [list $net $x $y]
        }
      }
    }
  }
  puts "ECO partition diodes: [llength $pins] of $gates gates on partition outputs without a diode within $reach um"
  if {[llength $pins] > 0} {
    diodes_at_pins $pins $prefix
  }
}

source $::env(FLOW_DIR)/common/diodes.tcl
eco_partition_diodes $diode_reach [file tail $::env(ECO_RESULTS)]_partition_diode
