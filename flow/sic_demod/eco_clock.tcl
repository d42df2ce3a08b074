# Clock repeaters on the routed top, the first step of the top's ECO
#
# The top's tree builder hung a few registers and leaf buffers on wires of
# 1.1 to 1.5 mm across the 5:1 outline. In the sign-off extraction of the
# routed top (runs/top_floorplan.rst, "The routed top on eco5"):
# - u_rep3/rg_data[23] saw 205 ps of clock slew at the typical corner
#   (limit 150), on a leaf net whose buffer stands 1.1 mm from it;
# - the wire from wire11480 to clkbuf_leaf_251_clk_regs (1.5 mm) reached that
#   buffer with 0.99 ns of slew and 0.52 ns of delay at the slow corner, so
#   u_sym_merge/sym_ready[0] and slot_full_q[0] were clocked 0.95 ns after
#   the mean of the port registers (limit 0.5).
# This step reads the routed database with the sign-off extraction, finds
# every clock-net sink whose slew at the slow corner exceeds
# ECO_CLOCK_SINK_SLEW (0.2 ns) at a register or clock gate, and gives each
# group of such sinks on a net
# (sinks within ECO_CLOCK_GROUP um of each other) a chain of sg13g2_buf_16
# from the driver to the group, one every ECO_CLOCK_SPACING um (default 450)
# along the driver-to-group line, the last beside the group. The new cells
# are legalized with every other cell locked, the nets they touch are routed
# again, and the result goes to ECO_RESULTS as 6_1_fill.odb and .sdc, from
# which 'make do-6_report do-gds' of that variant writes its final database.
# The timing round (flow/common/eco.tcl) then starts from that variant, on
# its own sign-off extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_clock_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set sink_slew [eco_clock_setting ECO_CLOCK_SINK_SLEW 0.2]
# Tree buffers are left out by default (ECO_CLOCK_BUFFER_SLEW unset). With
# 0.4 ns, four repeaters went in ahead of clkbuf_leaf_251_clk_regs and made
# sym_ready[0] 0.22 ns later, not earlier (1.177 ns from the mean).
set buffer_slew [eco_clock_setting ECO_CLOCK_BUFFER_SLEW 1e9]
set group_span [eco_clock_setting ECO_CLOCK_GROUP 150]
set spacing [eco_clock_setting ECO_CLOCK_SPACING 450]

# The sign-off extraction of the slow corner; without it the step stops,
# since the flow's own estimate does not show these wires
set found [glob -nocomplain $::env(ECO_SPEF_DIR)/slow_*.spef]
if {[llength $found] != 1} {
  utl::error FLW 951 "ECO clock: no sign-off extraction of the slow corner in $::env(ECO_SPEF_DIR)"
}
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    utl::error FLW 950 "ECO clock: no sign-off extraction of corner $corner in $::env(ECO_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster sg13g2_buf_16]

# Sinks of clock nets over their slew bound, by net
set slow_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set is_buffer [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
    set bound [expr {$is_buffer ? $buffer_slew : $sink_slew}]
    if {[[$inst getMaster] isBlock]} {
      set bound $buffer_slew
    }
    if {$slew > $bound} {
      dict lappend slow_sinks [$net getName] [list $iterm $slew]
    }
  }
}
puts "ECO clock: [dict size $slow_sinks] clock nets with sinks over their slew bound"
dict for {name sinks} $slow_sinks {
  foreach item $sinks {
    lassign $item iterm slew
    puts [format "ECO clock:   %s %s/%s %.3f ns" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
}
if {[eco_clock_setting ECO_CLOCK_DRY 0]} {
  exit
}

# The incremental route starts before any edit, so that it sees the new
# nets as new (started after them, it left them unrouted)
remove_fillers
global_route -start_incremental

set added 0
set touched {}
dict for {name sinks} $slow_sinks {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] ok dx dy
  # A buffer that the flow's wire-length repair put on a clock net (named
  # wire*) is passed: the chain starts on its input net, beside it, so that
  # the far group does not wait for it too (wire11480 before
  # clkbuf_leaf_251_clk_regs)
  set source $net
  set driver_inst [$driver getInst]
  if {[string match wire* [$driver_inst getName]] && [[$driver_inst getMaster] getName] eq "sg13g2_buf_16"} {
    set source [[$driver_inst findITerm A] getNet]
    puts "ECO clock: $name starts on [$source getName], ahead of [$driver_inst getName]"
  }
  # Groups of sinks near each other
  set groups {}
  foreach item $sinks {
    lassign $item iterm slew
    lassign [$iterm getAvgXY] ok x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $group_span * $dbu} {
        lappend members $iterm
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set length [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    # The chain: repeater k of count stands k/count of the way to the group
    set upstream $source
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / $count}]
      set x [expr {int($dx + $fraction * ($cx - $dx))}]
      set y [expr {int($dy + $fraction * ($cy - $dy))}]
      set inst_name eco_clock_rep_$added
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setSourceType TIMING
      set branch [odb::dbNet_create $block ${inst_name}_net]
      $branch setSigType CLOCK
      [$inst findITerm A] connect $upstream
      [$inst findITerm X] connect $branch
      dict set touched [$upstream getName] $upstream
      dict set touched [$branch getName] $branch
      set upstream $branch
      incr added
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $upstream
    }
    puts [format "ECO clock: %s, %d sinks %.0f um from the driver behind %d repeaters" \
      $name [llength $members] $length $count]
  }
}
puts "ECO clock: $added repeaters added"
global_connect

# Only the new repeaters move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_rep_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The touched nets are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_clock_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
