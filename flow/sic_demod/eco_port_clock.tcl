# Port registers of the south strip onto a local clock branch
# (the top's second timing ECO round, ahead of its repairs)
#
# In the sign-off run of the top's first ECO round (variant teco,
# runs/top_signoff.rst), nine registers on port paths stood more than 0.5 ns
# after the mean clock arrival of the port registers (sym_ready[0] 1.018 ns
# at the slow corner). They are the symbol merge's ready and slot flags in
# the strip along the south edge, under the partitions. The tree builder
# hung their leaf buffers (ECO_PORT_CLOCK_LEAVES) on the register tree
# (clk_regs), whose only way into that strip runs through the 40 um gaps
# between partitions: one wire of 1.1 mm from clkbuf_6_10__f_clk_regs
# reached wire11488 with 0.97 ns of slew and 0.46 ns of wire delay. The
# strip already has a branch of the other tree of the same clock:
# ECO_PORT_CLOCK_SOURCE (clknet_leaf_28_clk) feeds the symbol merge's clock
# gates beside these registers, 0.7 ns ahead of the mean at the slow corner.
# This step gives that net one sg13g2_buf_16 beside its driver, moves the
# leaf buffers' inputs onto it, and removes the buffers that drove them
# before and are left without a load. Their leaves then arrive one buffer
# and one leaf after the gates' clock, about 0.3 ns ahead of the mean.
#
# The hold repair had padded the data inputs of these registers with delay
# cells against their late clock (four dlygate4sd3_1, 2.9 ns, ahead of
# sym_ready[0]). With the clock about 1.2 ns earlier those cells cost setup
# and no longer serve hold, so every delay cell in the fan-in cone of a
# moved register's data input whose fan-out reaches no other endpoint is
# removed; the round's hold repair then adds what the new clock needs.
#
# The leaves and the source are found in the database: the leaves are the
# register tree's leaf buffers (clkbuf_leaf_*_clk_regs) that clock a
# register of u_sym_merge, and the source is the net of the other tree's
# leaf (clknet_leaf_*_clk) on the clock pin of the merge's clock gates.
# ECO_PORT_CLOCK_LEAVES and ECO_PORT_CLOCK_SOURCE name them instead where
# set. A named cell or net that is missing, no leaf, or a source that is not
# one net stops the step (FLW 960 to 964).

proc eco_pc_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc eco_pc_find {} {
  set leaves {}
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_sym_merge/* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [string match clkbuf_leaf_*_clk_regs [eco_pc_driver_name $net]]} {
        dict set leaves [eco_pc_driver_name $net] 1
      }
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [string match clknet_leaf_*_clk [$net getName]]} {
        dict set sources [$net getName] 1
      }
    }
  }
  if {[dict size $leaves] == 0} {
    utl::error FLW 963 "ECO port clock: no leaf of the register tree clocks u_sym_merge"
  }
  if {[dict size $sources] != 1} {
    utl::error FLW 964 "ECO port clock: the merge's clock gates hang on [dict size $sources] leaf nets of clk, not one"
  }
  return [list [lsort [dict keys $leaves]] [lindex [dict keys $sources] 0]]
}

lassign [eco_pc_find] port_clock_leaves port_clock_source
if {[info exists ::env(ECO_PORT_CLOCK_LEAVES)] && $::env(ECO_PORT_CLOCK_LEAVES) ne ""} {
  set port_clock_leaves $::env(ECO_PORT_CLOCK_LEAVES)
}
if {[info exists ::env(ECO_PORT_CLOCK_SOURCE)] && $::env(ECO_PORT_CLOCK_SOURCE) ne ""} {
  set port_clock_source $::env(ECO_PORT_CLOCK_SOURCE)
}
puts "ECO port clock: leaves $port_clock_leaves, source $port_clock_source"

proc eco_pc_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]
}

proc eco_pc_wire_destroy {net} {
  if {$net eq "NULL"} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc eco_port_clock {leaves source_name} {
  set block [ord::get_db_block]
  set source [$block findNet $source_name]
  if {$source eq "NULL"} {
    utl::error FLW 960 "ECO port clock: no net $source_name"
  }
  set driver "NULL"
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 961 "ECO port clock: net $source_name has no driver"
  }

  # The new branch buffer, beside the source's driver
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set branch [odb::dbInst_create $block $master eco_port_clk_0]
  lassign [$driver getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block eco_port_clk_net_0]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $source
  [$branch findITerm X] connect $branch_net
  eco_pc_wire_destroy $source

  # The leaves onto the branch; the sinks they drive are the moved registers
  set moved {}
  set old_nets {}
  foreach name $leaves {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL"} {
      utl::error FLW 962 "ECO port clock: no leaf buffer $name"
    }
    set input [$leaf findITerm A]
    set old [$input getNet]
    if {$old ne "NULL"} {
      dict set old_nets [$old getName] $old
      eco_pc_wire_destroy $old
    }
    $input disconnect
    $input connect $branch_net
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set moved [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  puts "ECO port clock: [llength $leaves] leaf buffers moved onto $source_name by eco_port_clk_0, [dict size $moved] registers"

  # Buffers of the register tree left without a load go, up the tree
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name net} $old_nets {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        continue
      }
      set up [[$inst findITerm A] getNet]
      dict unset old_nets $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$up ne "NULL"} {
        eco_pc_wire_destroy $up
        dict set old_nets [$up getName] $up
      }
      set again 1
      break
    }
  }
  puts "ECO port clock: $removed clock buffers left without a load removed"

  # Delay cells in the data cones of the moved registers
  set cells {}
  set seen {}
  set queue {}
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE}} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue] > 0 && [dict size $seen] < 5000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_pc_sequential $inst]} {
        continue
      }
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} {
          lappend queue [$in getNet]
        }
      }
    }
  }

  # A delay cell goes only where every endpoint after it is a moved register
  set gone 0
  dict for {name inst} $cells {
    set ok 1
    set visited {}
    set queue [list [[$inst findITerm X] getNet]]
    while {$ok && [llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      if {[llength [$net getBTerms]] > 0 || [dict size $visited] > 200} {
        set ok 0
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[eco_pc_sequential $load]} {
          if {![dict exists $moved [$load getName]]} {
            set ok 0
            break
          }
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {!$ok} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      $iterm connect $in
    }
    eco_pc_wire_destroy $in
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr gone
  }
  puts "ECO port clock: $gone of [dict size $cells] delay cells in the moved registers' data cones removed"
}

eco_port_clock $port_clock_leaves $port_clock_source
