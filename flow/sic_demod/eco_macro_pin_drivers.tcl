# Stronger drivers for macro inputs over their slew limit
# (the top's third timing ECO round, ahead of its repairs)
#
# The SRAMs' Liberty gives each input a max_transition of 0.5952 ns at the
# slow corner. After two ECO rounds, 5 to 7 SRAM pins stayed over it at
# sign-off (teco2: u_bank_w0_b1/u_sram_odd B_DIN[16] 0.785 ns, B_MEN and
# B_WEN 0.725 ns, u_bank_w1_b2/u_sram_even B_MEN and B_WEN 0.665 ns). Their
# drivers are the smallest cells of their kind (sg13g2_buf_1 across 220 um,
# sg13g2_nand2_1 into two SRAM pins), and repair_design, which sees them in
# the round's timing, left them as they were in both rounds. This step reads
# the slew at every input pin of a macro (the sign-off extraction is loaded)
# and gives the driver of each pin over ECO_MACRO_SLEW ns (default 0.5, some
# 16% under the limit, as rerouted nets land longer) the strongest master of
# its footprint up to four times its drive, before the repairs. Where the
# driver is already the strongest of its footprint (teco3: sg13g2_nand2_2
# into B_MEN and B_WEN of u_bank_w0_b1/u_sram_odd, 0.639 ns), an
# sg13g2_buf_8 goes in front of the pins over the limit, at their centre.
# Inputs of standard cells are read the same way against ECO_CELL_SLEW
# (2.0 ns for teco4, under the constraints' 2.5074): on teco3
# u_pass_seq/_4785_/B stood at 2.515 ns.
set macro_slew 0.5
if {[info exists ::env(ECO_MACRO_SLEW)] && $::env(ECO_MACRO_SLEW) ne ""} {
  set macro_slew $::env(ECO_MACRO_SLEW)
}
# Both of the later additions are off unless set, so that teco3 rebuilds
# as it was: ECO_CELL_SLEW (ns) for standard-cell inputs, and
# ECO_SLEW_BUFFER = 1 for the buffer in front of the pins
set cell_slew 1e9
if {[info exists ::env(ECO_CELL_SLEW)] && $::env(ECO_CELL_SLEW) ne ""} {
  set cell_slew $::env(ECO_CELL_SLEW)
}
set slew_buffer 0
if {[info exists ::env(ECO_SLEW_BUFFER)] && $::env(ECO_SLEW_BUFFER) ne ""} {
  set slew_buffer $::env(ECO_SLEW_BUFFER)
}
# ECO_PATH_SLEW (ns), off unless set: a standard-cell input over it whose
# setup slack is negative is taken as well. On the mended RTL's first top
# round (runs/mended_rtl.rst) the chip path of pass_seq missed by 2.3 ns
# with an sg13g2_o21ai_1 driving 93 fF at 1.41 ns of slew and an
# sg13g2_nand2_2 driving 125 fF at 0.89 ns, both the strongest of their
# footprint, and the setup repair's rebuffering failed on both drivers
# (RSZ-0075) and left them as they were.
set path_slew 1e9
if {[info exists ::env(ECO_PATH_SLEW)] && $::env(ECO_PATH_SLEW) ne ""} {
  set path_slew $::env(ECO_PATH_SLEW)
}
set ::eco_path_spare 0
if {[info exists ::env(ECO_PATH_SPARE)] && $::env(ECO_PATH_SPARE) ne ""} {
  set ::eco_path_spare $::env(ECO_PATH_SPARE)
}

proc eco_pin_slew {iterm} {
  set pin [sta::get_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

proc eco_pin_setup_slack {iterm} {
  set pin [sta::get_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc eco_macro_pin_drivers {macro_limit cell_limit slew_buffer path_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Loads over their bound, by the net that drives them
  set over {}
  # Nets whose buffer goes beside the driver rather than at the loads
  set at_driver {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      # The kit's SRAMs; the partitions' views give their inputs no limit
      if {![string match RM_IHPSG13_* [$master getName]]} {
        continue
      }
      set limit $macro_limit
    } else {
      set limit $cell_limit
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [eco_pin_slew $iterm]
      if {$slew > $limit} {
        dict lappend over [$net getName] [list $iterm $slew]
      } elseif {![$master isBlock] && $slew > $path_limit && [eco_pin_setup_slack $iterm] < 0} {
        dict lappend over [$net getName] [list $iterm $slew]
        dict set at_driver [$net getName] 1
      }
    }
  }
  set swapped 0
  set buffered 0
  dict for {name loads} $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    set stronger ""
    if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master_name -> stem drive]} {
      foreach candidate [list [expr {$drive * 4}] [expr {$drive * 2}]] {
        set master [$db findMaster $stem$candidate]
        if {$master ne "NULL" && ![$master isBlock]} {
          set stronger $master
          break
        }
      }
    }
    set first [lindex $loads 0]
    set label "[[[lindex $first 0] getInst] getName]/[[[lindex $first 0] getMTerm] getName] [format %.3f [lindex $first 1]] ns"
    if {$stronger ne ""} {
      puts "ECO slew pins: $label, [$cell getName] $master_name to [$stronger getName]"
      $cell swapMaster $stronger
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr swapped
      continue
    }
    if {[[$cell getMaster] isBlock] || (!$slew_buffer && ![dict exists $at_driver $name])} {
      puts "ECO slew pins: $label, no stronger master than $master_name, left as it is"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # With ECO_PATH_SPARE = 1: on a failing path whose driver also drives
    # loads with 0.5 ns of slack or more, the buffer takes those loads
    # instead, so that the driver keeps only the critical ones and the wire
    # to them (meco3: u_pass_seq/_7262_, an
    # sg13g2_o21ai_1, drove 106 fF at 1.61 ns of slew, most of it the wire
    # to a second load, after the buffer beside it took the critical one)
    if {$::eco_path_spare && [dict exists $at_driver $name]} {
      set spare {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
          continue
        }
        if {[eco_pin_setup_slack $iterm] >= 0.5} {
          lappend spare [list $iterm [eco_pin_slew $iterm]]
        }
      }
      if {[llength $spare] > 0} {
        set loads $spare
      }
    }
    # The strongest of its footprint already: a buffer at the loads' centre
    set pins {}
    set sx 0
    set sy 0
    foreach load $loads {
      set iterm [lindex $load 0]
      lappend pins [sta::get_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set n [llength $loads]
    set location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
    set where "at their centre"
    # A buffer at the loads' centre leaves the weak driver the whole wire to
    # it (an SRAM pin's buffer on the d289fd1 base read 2.9 ns at its input,
    # runs/mended_rtl.rst). With ECO_SLEW_BUFFER = 2, and always for the
    # loads taken by ECO_PATH_SLEW, it goes beside the driver.
    if {$slew_buffer == 2 || [dict exists $at_driver $name]} {
      lassign [$driver getAvgXY] ok x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set where "beside the driver"
    }
    puts "ECO slew pins: $label, [$cell getName] is the strongest $master_name: sg13g2_buf_8 in front of $n pins, $where"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name eco_slew_buf_$buffered -net_name eco_slew_net_$buffered
    incr buffered
  }
  puts "ECO slew pins: [dict size $over] nets with loads over their bound, $swapped drivers made stronger, $buffered buffers added"
}

eco_macro_pin_drivers $macro_slew $cell_slew $slew_buffer $path_slew
