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
# its footprint up to four times its drive, before the repairs.
set macro_slew 0.5
if {[info exists ::env(ECO_MACRO_SLEW)] && $::env(ECO_MACRO_SLEW) ne ""} {
  set macro_slew $::env(ECO_MACRO_SLEW)
}

proc eco_macro_pin_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set seen {}
  foreach inst [$block getInsts] {
    # The kit's SRAMs; the partitions' views give their inputs no limit
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::get_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew 0.0
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew <= $limit} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      set name [[$cell getMaster] getName]
      if {![regexp {^(sg13g2_.*_)([0-9]+)$} $name -> stem drive]} {
        puts "ECO macro pins: [$inst getName]/[[$iterm getMTerm] getName] [format %.3f $slew] ns, driver $name left as it is"
        continue
      }
      set stronger ""
      foreach candidate [list [expr {$drive * 4}] [expr {$drive * 2}]] {
        set master [$db findMaster $stem$candidate]
        if {$master ne "NULL" && ![$master isBlock]} {
          set stronger $master
          break
        }
      }
      if {$stronger eq ""} {
        puts "ECO macro pins: [$inst getName]/[[$iterm getMTerm] getName] [format %.3f $slew] ns, no stronger $stem* than $name"
        continue
      }
      puts "ECO macro pins: [$inst getName]/[[$iterm getMTerm] getName] [format %.3f $slew] ns, [$cell getName] $name to [$stronger getName]"
      $cell swapMaster $stronger
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr swapped
    }
  }
  puts "ECO macro pins: $swapped drivers of macro inputs over $limit ns made stronger"
}

eco_macro_pin_drivers $macro_slew
