# Supplemental weight ECO: the mapped new logic into the loaded database
# Sourced by eco_weight.tcl, and by the share check's fault, which needs the
# same cells in an unrouted copy. Leaves the new cells PLACED at the centre of
# the registers they join, in the list added, and the nets to route again in
# the dictionary touched.
set block [ord::get_db_block]
set db [ord::get_db]
set prefix u_ctx/weight_scale

# Start cells with their placement status
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start] cells in the start database"
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Registers that the new logic sits between
# The database keeps the escaped names of the netlist (rd_q\[40\]).
proc read_register {bit} {
  return "u_ctx/rd_q\\\[$bit\\\]\$_DFFE_PN0P_"
}
proc find_register {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: no register $name in the start database"
  }
  return $inst
}
set gain_registers {}
for {set bit 0} {$bit <= 7} {incr bit} {
  lappend gain_registers [find_register $block "u_ctx/supp_gain_q\\\[$bit\\\]\$_DFFE_PN0P_"]
}

proc gain_net {bit} {
  return "u_ctx/weighted_gain\\\[$bit\\\]"
}

# New logic from the mapped netlist
# Yosys writes one instance a statement with named pins. Inputs are bits of
# rd_q, and weighted_product[10:3] is the gain register's input.
set stream [open $::env(ECO_DELTA)]
set text [read $stream]
close $stream
set statements [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {[llength $statements] == 0} {
  utl::error FLW 951 "ECO: no cells in $::env(ECO_DELTA)"
}
set nets {}
set added {}
set touched {}

# One buffer a read bit, so the read register's nets gain one load each
set buffer_master [$db findMaster sg13g2_buf_2]
set read_nets {}
set read_taps {}
proc read_tap {bit} {
  upvar block block prefix prefix buffer_master buffer_master added added touched touched \
    read_nets read_nets read_taps read_taps
  if {![dict exists $read_taps $bit]} {
    set net [[[find_register $block [read_register $bit]] findITerm Q] getNet]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_read_$bit]
    set tap [odb::dbNet_create $block ${prefix}_read_${bit}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap
    lappend added $buffer
    dict set read_nets $bit $net
    dict set read_taps $bit $tap
    dict set touched [$net getName] $net
    dict set touched [$tap getName] $tap
  }
  return [dict get $read_taps $bit]
}
set dbu [$block getDbUnitsPerMicron]
foreach {all master_name name pins} $statements {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "ECO: no cell $master_name in the kit"
  }
  set cell_name ${prefix}_[string trim $name _]
  set inst [odb::dbInst_create $block $master $cell_name]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "ECO: the name $cell_name is taken"
  }
  lappend added $inst
  foreach {whole pin signal} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set signal [string trimleft [string trim $signal] \\]
    if {[regexp {^rd_q\[(\d+)\]$} $signal -> bit]} {
      set net [read_tap $bit]
    } elseif {[regexp {^weighted_product\[(\d+)\]$} $signal -> bit]} {
      if {$bit < 3 || $bit > 10} {
        utl::error FLW 955 "ECO: the new logic drives weighted_product\[$bit\]"
      }
      set net_name [gain_net [expr {$bit - 3}]]
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $nets $net_name]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net_name ${prefix}_[string trim $signal _]_net
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $nets $net_name]
    } else {
      utl::error FLW 956 "ECO: unexpected signal $signal in $::env(ECO_DELTA)"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 957 "ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
puts "ECO: [llength $added] cells and [expr {[dict size $nets] + [dict size $read_taps]}] nets of the new logic"

# Gain register inputs from the new logic
foreach inst $gain_registers bit {0 1 2 3 4 5 6 7} {
  set d [$inst findITerm D]
  set old [$d getNet]
  set new [$block findNet [gain_net $bit]]
  if {$new eq "NULL"} {
    utl::error FLW 958 "ECO: the new logic does not drive weighted_gain\[$bit\]"
  }
  $d disconnect
  $d connect $new
  dict set touched [$old getName] $old
  puts "ECO: [$inst getName]/D from [$old getName] to [$new getName]"
}

# New cells beside the registers they join
# All start at the centre of the registers, and legalization spreads
# them over the nearest free sites.
set x 0
set y 0
set count 0
foreach name [concat [lmap bit [dict keys $read_nets] {read_register $bit}] \
    [lmap inst $gain_registers {$inst getName}]] {
  lassign [[$block findInst $name] getLocation] ix iy
  set x [expr {$x + $ix}]
  set y [expr {$y + $iy}]
  incr count
}
set x [expr {$x / $count}]
set y [expr {$y / $count}]
foreach inst $added {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] mx my
    puts [format "ECO: new cells placed from (%.1f, %.1f) um, macro %s at (%.1f, %.1f) um" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName] \
      [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
  }
}
global_connect
