# Functional loads taken off the hold chains of scan hops
# The hold repair pads a scan hop (Q to the next flop's SCD) with delay cells
# on the flop's output, and the flop's functional loads often end up behind
# them too: on the top on eco5, 1,213 such chains carried both, and the
# worst setup paths of the routed top started with two dlygate4sd3_1 (1.6 ns)
# ahead of the branch to their logic (runs/top_floorplan.rst). A functional
# load that is near its setup limit goes back onto the flop's own net where
# its hold slack, less the delay of the chain ahead of it, stays above the
# hold margin. The scan input keeps its chain.
proc eco_chain_cell {inst} {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc eco_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_sta_pin {iterm} {
  return [sta::get_pin_error pin [eco_pin_name $iterm]]
}

# Least drop over rise and fall of a pin's arrival against the start's
proc eco_arrival_gap {pin start kind} {
  set gap 1e9
  foreach edge {rise fall} {
    set a [get_property $pin arrival_${kind}_$edge]
    set b [get_property $start arrival_${kind}_$edge]
    if {$a eq "" || $b eq "" || [string is alpha $a] || [string is alpha $b]} {
      continue
    }
    set gap [expr {min($gap, $a - $b)}]
  }
  return $gap
}

proc eco_split_hold_chains {setup_limit hold_margin {buffer_limit 0}} {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    if {![eco_chain_cell $inst]} {
      continue
    }
    set start_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$start_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # Down the chain, every load that is neither a chain cell nor a scan input
    set start_pin [eco_sta_pin $driver]
    set net [[$inst findITerm X] getNet]
    set depth 0
    while {$net ne "NULL" && $depth < 8} {
      set next "NULL"
      # The chain's own net first, then, up to ECO_SPLIT_BUFFER_DEPTH
      # buffers deep, the nets of buffers whose loads cannot all leave
      set level [list $net]
      set buffer_depth 0
      while {[llength $level] > 0} {
        set further {}
        foreach here $level {
          foreach iterm [$here getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            if {[eco_chain_cell [$iterm getInst]]} {
              if {$here eq $net} {
                set next [[[$iterm getInst] findITerm X] getNet]
              }
              continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
              continue
            }
            set pin [eco_sta_pin $iterm]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup eq "INF" || $hold eq "INF" || $setup >= $setup_limit} {
              continue
            }
            set loss [eco_arrival_gap $pin $start_pin min]
            set gain [eco_arrival_gap $pin $start_pin max]
            if {$loss >= 1e9 || $hold - $loss < $hold_margin} {
              if {$buffer_depth < $buffer_limit &&
                  [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend further [[[$iterm getInst] findITerm X] getNet]
              }
              continue
            }
            lappend moves [list $iterm $here $start_net $setup $gain $hold $loss]
          }
        }
        set level $further
        incr buffer_depth
      }
      set net $next
      incr depth
    }
  }

  # Moves after the search, so that every figure above is from one timing
  set touched {}
  foreach move $moves {
    lassign $move iterm chain_net start_net setup gain hold loss
    dict set touched [$chain_net getName] $chain_net
    dict set touched [$start_net getName] $start_net
    puts [format "ECO: hold split %s setup %.3f (%+.3f) hold %.3f (-%.3f)" \
      [eco_pin_name $iterm] $setup $gain $hold $loss]
    $iterm disconnect
    $iterm connect $start_net
  }
  puts "ECO: [llength $moves] functional loads taken off hold chains"

  # Chain cells left with no load go
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![eco_chain_cell $inst]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL"} {
          dict set touched [$in getName] $in
        }
        if {$out ne "NULL"} {
          dict unset touched [$out getName]
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  puts "ECO: $removed delay cells left without a load removed"

  # The nets that lost or gained a pin are routed again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $moves]
}

set split_setup 0.3
if {[info exists ::env(ECO_SPLIT_SETUP)] && $::env(ECO_SPLIT_SETUP) ne ""} {
  set split_setup $::env(ECO_SPLIT_SETUP)
}
# A load behind buffers after the chain (ECO_SPLIT_BUFFER_DEPTH, default 0)
# is looked at where the buffer itself cannot leave the chain, since a
# hold-critical load shares it: on teco2 every setup miss ran from
# u_reg_if/access_addr[3] through hold13220 (0.94 ns) and two buffers to
# u_csr/_182_ (hold slack 2.50 ns), while the same buffers also feed
# u_cfg_stage0/addr_out[3] (hold slack 0.845 ns). The moved load is driven
# from the flop's net, and the design repair buffers its longer wire.
set split_buffers 0
if {[info exists ::env(ECO_SPLIT_BUFFER_DEPTH)] && $::env(ECO_SPLIT_BUFFER_DEPTH) ne ""} {
  set split_buffers $::env(ECO_SPLIT_BUFFER_DEPTH)
}
eco_split_hold_chains $split_setup $::env(HOLD_SLACK_MARGIN) $split_buffers
