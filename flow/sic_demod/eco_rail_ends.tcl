# Clock cells moved along their rails to within reach of a via stack
# (the top's fifth timing ECO round, ahead of its repairs)
#
# The Metal1 rails are fed from TopMetal1 through via stacks on the straps,
# 75.6 um apart on each supply. Where a row piece ends at a macro's grid
# keep-out, the strap that would feed its end falls into the keep-out, so
# its last stretch is fed from one side (runs/top_ir_rails.rst). On meco4
# the project's IR check (make check-ir) read VSS 15.80 mV against the top's
# 12.0 mV at the east end of the row piece between u_bank_w0_b1/u_sram_odd
# and u_bank_w1_b1/u_sram_even, where two sg13g2_buf_16 of the register
# clock tree (clkbuf_6_62__f_clk_regs, clkbuf_5_31_0_clk_regs) sit 56 to
# 68 um from the last VSS stack at 4,257.28 um. A clock cell switches at
# the full clock rate, so its current dominates such a stretch.
#
# This step takes every cell that drives a clock net and whose centre lies
# on the one-sided end of one of its rails, beyond the last via stack of
# that rail's supply by more than ECO_RAIL_REACH um (default 30), and moves
# it along its row, inside the same row piece, to the nearest place within
# that reach on both rails. A cell between two stacks of each rail is fed
# from both sides and stays. The round's legalization then finds it a free site
# there, and its nets are routed again with the other changed cells.
set rail_reach 30
if {[info exists ::env(ECO_RAIL_REACH)] && $::env(ECO_RAIL_REACH) ne ""} {
  set rail_reach $::env(ECO_RAIL_REACH)
}

proc eco_rail_ends {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  # Via stacks up from Metal1 and the Metal1 rail pieces, by supply and y
  set stacks [dict create]
  set rails [dict create]
  foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
      utl::error FLW 970 "ECO rail ends: no supply net $net"
    }
    foreach swire [$found getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            dict lappend stacks $net,$y [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1"} {
          dict lappend rails $net,$y [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[dict size $stacks] == 0} {
    utl::error FLW 971 "ECO rail ends: no via stacks on the rails"
  }
  set site 480
  set moved 0
  foreach inst [$block getInsts] {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    # The cell's two rails: each edge carries one supply
    set edges {}
    foreach y [list [$box yMin] [$box yMax]] {
      foreach net {VDD VSS} {
        if {[dict exists $rails $net,$y]} {
          foreach piece [dict get $rails $net,$y] {
            if {[lindex $piece 0] <= $cx && $cx <= [lindex $piece 1]} {
              set xs {}
              if {[dict exists $stacks $net,$y]} {
                foreach x [dict get $stacks $net,$y] {
                  if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
                    lappend xs $x
                  }
                }
              }
              lappend edges [list $net $y $piece [lsort -integer $xs]]
            }
          }
        }
      }
    }
    if {[llength $edges] != 2} {
      continue
    }
    set far [eco_rail_end_distance $edges $cx]
    if {$far <= $reach} {
      continue
    }
    # The row piece that both rails share, searched from the cell inwards
    set lo [expr {max([lindex [lindex $edges 0 2] 0], [lindex [lindex $edges 1 2] 0])}]
    set hi [expr {min([lindex [lindex $edges 0 2] 1], [lindex [lindex $edges 1 2] 1])}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best ""
    set best_far 0
    for {set step $site} {$step <= 400 * $dbu && $best eq ""} {incr step $site} {
      foreach x [list [expr {$cx - $step}] [expr {$cx + $step}]] {
        if {$x - $width / 2 < $lo || $x + $width / 2 > $hi} {
          continue
        }
        set d [eco_rail_end_distance $edges $x]
        if {$d <= $reach} {
          set best $x
          set best_far $d
          break
        }
      }
    }
    if {$best eq ""} {
      puts [format "ECO rail ends: %s %.1f um beyond the last stack, no place in its row piece within reach" \
        [$inst getName] [expr {double($far) / $dbu}]]
      continue
    }
    set x0 [expr {$best - $width / 2}]
    set x0 [expr {$x0 - ($x0 - $lo) % $site}]
    $inst setLocation $x0 [$box yMin]
    puts [format "ECO rail ends: %s (%s) moved from x %.2f to %.2f um, %.1f to %.1f um beyond the last stack" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($cx) / $dbu}] \
      [expr {double($best) / $dbu}] [expr {double($far) / $dbu}] [expr {double($best_far) / $dbu}]]
    incr moved
  }
  puts "ECO rail ends: $moved clock cells moved to within $reach_um um of the last stack of a rail end"
}

# How far x lies beyond the last via stack of a rail that is fed from one
# side only, on the worse of the cell's two rails; 0 between two stacks of
# each rail (a rail piece without a stack counts as infinitely far)
proc eco_rail_end_distance {edges x} {
  set far 0
  foreach edge $edges {
    set xs [lindex $edge 3]
    if {[llength $xs] == 0} {
      return 1e12
    }
    set first [lindex $xs 0]
    set last [lindex $xs end]
    if {$x < $first} {
      set far [expr {max($far, $first - $x)}]
    } elseif {$x > $last} {
      set far [expr {max($far, $x - $last)}]
    }
  }
  return $far
}

eco_rail_ends $rail_reach
