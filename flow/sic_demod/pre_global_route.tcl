# A diode beside each gate that a partition drives
# The partitions carry their own diodes at their inputs (user_demod's
# pre_global_route.tcl); the gates that their outputs drive at the top are
# protected here.
source $::env(FLOW_DIR)/common/diodes.tcl

# The routing capacity that the floorplan stored, set again from the settings
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "user_demod"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      lappend pins [list $net $x $y]
    }
  }
}
diodes_at_pins $pins partition_load_diode
diodes_finish
