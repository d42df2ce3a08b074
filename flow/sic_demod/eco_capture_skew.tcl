# A later clock for registers that take an SRAM's read data and miss setup
# (the top's fifth timing ECO round, ahead of its repairs)
#
# An SRAM's read path has nothing to resize: the macro's clock-to-output
# (6.93 ns at the slow corner) drives the register's D pin directly. In the
# sign-off run of meco4 (runs/mended_rtl.rst), u_bank_w1_b1/rd_even_q[23]
# missed setup by 0.0013 ns and four more bits of the same word stood under
# 0.005 ns; the SRAM's clock pin came 1.1 ns after the registers' own leaf
# of the bank's clock gate. This step gives such registers their clock one
# buffer later. A register is taken when the worst setup path into its D
# pin starts at a macro and is below ECO_SKEW_SLACK ns (default 0.05), the
# paths from its output keep at least ECO_SKEW_Q_SLACK ns of setup slack
# (default 0.5), and every input pin keeps at least ECO_SKEW_HOLD ns of hold
# slack (default 0.2) at every corner loaded. The registers of one clock net
# share one sg13g2_buf_2 at their centre, which adds about 0.1 ns at the
# slow corner; the round's hold repair then sees the new clock.
set skew_slack 0.05
if {[info exists ::env(ECO_SKEW_SLACK)] && $::env(ECO_SKEW_SLACK) ne ""} {
  set skew_slack $::env(ECO_SKEW_SLACK)
}
set skew_q_slack 0.5
if {[info exists ::env(ECO_SKEW_Q_SLACK)] && $::env(ECO_SKEW_Q_SLACK) ne ""} {
  set skew_q_slack $::env(ECO_SKEW_Q_SLACK)
}
set skew_hold 0.2
if {[info exists ::env(ECO_SKEW_HOLD)] && $::env(ECO_SKEW_HOLD) ne ""} {
  set skew_hold $::env(ECO_SKEW_HOLD)
}

proc eco_skew_slack {iterm kind} {
  set pin [sta::get_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc eco_capture_skew {target q_target hold_target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # clock net name -> list of {clock iterm, register}
  set groups {}
  set seen 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set d [$inst findITerm D]
    set q [$inst findITerm Q]
    set clk [$inst findITerm CLK]
    if {$d eq "NULL" || $q eq "NULL" || $clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set slack [eco_skew_slack $d slack_max]
    if {$slack >= $target} {
      continue
    }
    # The worst setup path into D must start at a macro
    set name [$inst getName]/D
    set paths [find_timing_paths -path_delay max -to [sta::get_pin_error pin $name]]
    if {[llength $paths] == 0} {
      continue
    }
    set start [get_property [get_property [lindex $paths 0] startpoint] full_name]
    set start_inst [$block findInst [file dirname $start]]
    if {$start_inst eq "NULL" || ![[$start_inst getMaster] isBlock]} {
      puts "ECO capture skew: [$inst getName] at $slack ns starts at $start, not at a macro; left"
      continue
    }
    incr seen
    set q_slack [eco_skew_slack $q slack_max]
    set hold 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $clk && [$iterm getNet] ne "NULL"} {
        set hold [expr {min($hold, [eco_skew_slack $iterm slack_min])}]
      }
    }
    if {$q_slack < $q_target || $hold < $hold_target} {
      puts "ECO capture skew: [$inst getName] at $slack ns from $start left: output setup $q_slack, input hold $hold ns"
      continue
    }
    puts "ECO capture skew: [$inst getName] at $slack ns from $start: output setup $q_slack, input hold $hold ns"
    dict lappend groups [[$clk getNet] getName] $clk
  }
  set count 0
  dict for {net clks} $groups {
    set pins {}
    set sx 0
    set sy 0
    foreach clk $clks {
      lappend pins [sta::get_pin_error pin [[$clk getInst] getName]/[[$clk getMTerm] getName]]
      lassign [$clk getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $clks]
    set location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name eco_skew_buf_$count -net_name eco_skew_net_$count
    puts "ECO capture skew: sg13g2_buf_2 on $net in front of $n registers"
    incr count
  }
  puts "ECO capture skew: $seen registers below $target ns from a macro, $count buffers added"
}

eco_capture_skew $skew_slack $skew_q_slack $skew_hold
