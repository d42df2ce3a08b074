# Partition port budgets against the top's paths, in one flat session of one corner and mode

set mode func
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne ""} {
  set mode $::env(FLAT_MODE)
}
if {$mode ni {func shift}} {
  error "FLAT_MODE is '$mode', expected func or shift"
}

# Budgets as the partition's own constraints give them
# The SDC is evaluated in a child interpreter where the timing commands only
# record their arguments, so the numbers are never typed twice.
set partition_sdc constraints/user_demod.$mode.sdc
if {[info exists ::env(BUDGETS_SDC)]} {
  set partition_sdc $::env(BUDGETS_SDC)
}
set budgets {}
proc record {command args} {
  global budgets
  lappend budgets [list $command {*}$args]
  return ""
}
set reader [interp create]
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_max_delay set_case_analysis} {
  $reader alias $command record $command
}
$reader eval {
  rename source {}
  proc source {args} {}
  proc unknown {args} {}
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_clocks {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
if {![file readable $partition_sdc]} {
  error "missing input $partition_sdc"
}
$reader eval [list set ::env(SIGNOFF_MODE) $mode]
$reader eval [list set partition_sdc $partition_sdc]
$reader eval {
  set channel [open $partition_sdc]
  set text [read $channel]
  close $channel
  eval $text
}
interp delete $reader

# One rule per port pattern: {pattern {in_max in_min out_max out_min}}
set period ""
set setup_uncertainty ""
set hold_uncertainty ""
set rules {}
set exempt {}
foreach entry $budgets {
  set command [lindex $entry 0]
  set words [lrange $entry 1 end]
  switch $command {
    create_clock {
      set period [lindex $words [expr {[lsearch $words -period] + 1}]]
    }
    set_clock_uncertainty {
      set value [lindex $words end-1]
      if {"-setup" in $words} {
        set setup_uncertainty $value
      } elseif {"-hold" in $words} {
        set hold_uncertainty $value
      }
    }
    set_input_delay - set_output_delay {
      set side [expr {"-max" in $words ? "max" : "min"}]
      set value [lindex $words end-1]
      lassign [lindex $words end] kind patterns
      if {$kind ne "ports" || ![string is double -strict $value]} {
        error "unparsed budget in $partition_sdc: $entry"
      }
      set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
      foreach pattern $patterns {
        dict set rules $pattern $direction,$side $value
      }
    }
    set_max_delay - set_case_analysis {
      lassign [lindex $words end] kind patterns
      if {$kind eq "ports"} {
        lappend exempt {*}$patterns
      }
    }
  }
}
foreach value [list $period $setup_uncertainty $hold_uncertainty] {
  if {![string is double -strict $value]} {
    error "no clock period or uncertainty found in $partition_sdc"
  }
}
if {![dict size $rules]} {
  error "no port budgets found in $partition_sdc"
}

proc budget_of {port direction side} {
  global rules
  dict for {pattern values} $rules {
    if {[string match $pattern $port] && [dict exists $values $direction,$side]} {
      return [dict get $values $direction,$side]
    }
  }
  return ""
}

# Flat design in the same mode
set ::env(FLAT_MODE) $mode
set flat_timing_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
worst_slack -max
worst_slack -min

# Mean clock arrival at each partition's registers
# Clocks are measured as the constraints measure them, midway between early
# and late, with the SRAMs left out as they are in the partition's own run.
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set clock [sta::find_clock clk]
foreach instance $partitions {
  set sum($instance) 0.0
  set count($instance) 0
}
if {[$clock is_propagated]} {
  set latencies [::clock_arrival::latencies $macros]
  if {![dict exists $latencies clk]} {
    error "no register is clocked by clk"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance in $partitions} {
      set sum($instance) [expr {$sum($instance) + [sta::time_sta_ui [lindex $corners 1]]}]
      incr count($instance)
    }
  }
  set clock_state propagated
} else {
  set clock_state "ideal (no tree)"
}
foreach instance $partitions {
  if {[$clock is_propagated] && $count($instance) == 0} {
    error "no registers of $instance found on the clock tree"
  }
  set mean($instance) [expr {$count($instance) ? $sum($instance) / $count($instance) : 0.0}]
}

# Worst arrival (input) or required time (output) at leaf pins, in ns
# The paths are walked edge by edge, because the worst-slack path that the
# timer keeps for a vertex carries no required time. Asking for the pin's
# slack first makes the timer fill in the required times.
proc worst_time {pins direction side} {
  set worst ""
  set sign [expr {($direction eq "in") == ($side eq "max") ? 1 : -1}]
  foreach pin $pins {
    get_property $pin slack_$side
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set time [expr {$direction eq "in" ? [$path arrival] : [$path required]}]
        if {abs($time) > 1.0} {
          continue
        }
        if {$worst eq "" || $sign * $time > $sign * $worst} {
          set worst $time
        }
      }
      $paths finish
    }
  }
  return [expr {$worst eq "" ? "" : [sta::time_sta_ui $worst]}]
}

# Margins per pin
# An input is measured at the first cell inside the partition and an output
# at its driver there, so the few picoseconds of the partition's own wire to
# the pin are counted against the top, which errs on the safe side.
puts "port budgets: $partition_sdc, period $period ns, clock $clock_state, mode $mode, corner $corner"
# Every pin whose margin lies below BUDGETS_LIST_BELOW (ns, default 0) is
# listed under its partition, not only the worst of each kind
set list_below 0.0
if {[info exists ::env(BUDGETS_LIST_BELOW)] && $::env(BUDGETS_LIST_BELOW) ne ""} {
  set list_below $::env(BUDGETS_LIST_BELOW)
  if {![string is double -strict $list_below]} {
    error "BUDGETS_LIST_BELOW is '$list_below', expected a time in ns"
  }
}
set listed {}
set unjudged {}
set failed {}
set overall {}
foreach instance $partitions {
  set worst {}
  set untimed {}
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set pin_direction [get_property $pin direction]
    set direction [expr {$pin_direction eq "input" ? "in" : "out"}]
    set inner {}
    foreach leaf [get_pins -of_objects [[$pin term] net]] {
      if {[get_property $leaf direction] eq $pin_direction && ![$leaf is_hierarchical]} {
        lappend inner $leaf
      }
    }
    if {[budget_of $port $direction max] eq ""} {
      set skip [expr {$port eq "clk"}]
      foreach pattern $exempt {
        if {[string match $pattern $port]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      error "$instance/$port has no budget in $partition_sdc"
    }
    # The plan budgets the scan ports in shift alone (Interfaces: 10 ns each
    # way in shift). In func, where sign-off holds scan_en low, their SDC
    # budget only gives the timer a constraint, and it assumes a rising-edge
    # launch where a chained partition's scan_in comes from the falling-edge
    # lock-up latch behind the previous partition's scan_out. Their margins
    # are printed but not judged there; flat timing judges those links.
    set judged [expr {!($mode eq "func" && [string match scan_\[io\]* $port])}]
    foreach side {max min} {
      set budget [budget_of $port $direction $side]
      set time [worst_time $inner $direction $side]
      if {$time eq ""} {
        lappend untimed $port
        continue
      }
      # Setup: the input must arrive by the budget after the mean clock, and
      # the top must take the output no earlier than the partition's period
      # less its budget. Hold: the mirror images against the minimum delays.
      if {$direction eq "in" && $side eq "max"} {
        set margin [expr {$mean($instance) + $budget - $time}]
      } elseif {$direction eq "in"} {
        set margin [expr {$time - ($mean($instance) + $budget)}]
      } elseif {$side eq "max"} {
        set margin [expr {$time - ($period + $mean($instance) - $budget - $setup_uncertainty)}]
      } else {
        set margin [expr {($mean($instance) - $budget + $hold_uncertainty) - $time}]
      }
      set key $direction,$side
      if {!$judged} {
        lappend unjudged [format "    not judged in func: %s %s %.3f ns" $port $key $margin]
        continue
      }
      if {$margin < $list_below} {
        lappend listed [format "    below %.3f: %s/%s %s %.3f ns" $list_below $instance $port $key $margin]
      }
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list $port $margin]
      }
    }
  }
  puts [format "  %s: mean clock arrival %.3f ns over %d registers" $instance $mean($instance) $count($instance)]
  foreach {key label} {in,max "input setup " out,max "output setup" in,min "input hold  " out,min "output hold "} {
    if {![dict exists $worst $key]} {
      puts "    $label no timed pin"
      lappend failed "$instance $label untimed"
      continue
    }
    lassign [dict get $worst $key] port margin
    puts [format "    %s worst %-16s margin %7.3f ns" $label $port $margin]
    if {![llength $overall] || $margin < [lindex $overall 1]} {
      set overall [list "$instance/$port ([string trim $label])" $margin]
    }
    if {$margin < 0} {
      lappend failed [format "%s %s %s %.3f ns" $instance [string trim $label] $port $margin]
    }
  }
  if {[llength $untimed]} {
    puts "    no timed path at the top: [join [lsort -unique $untimed] { }]"
  }
  foreach line [concat $unjudged $listed] {
    puts $line
  }
  set listed {}
  set unjudged {}
}

if {[llength $overall]} {
  puts [format "  worst margin %.3f ns at %s" [lindex $overall 1] [lindex $overall 0]]
}
if {[llength $failed]} {
  puts "check_budgets $mode $corner: FAIL ([join $failed {, }])"
  exit 1
}
puts "check_budgets $mode $corner: PASS"
