# Floorplan and scan targets of a placed level, and the flow settings behind them
# Run: CHECK_DB=placed.odb CHECK_SETTINGS=flow/LEVEL/config.mk openroad -exit scripts/check_floorplan.tcl

# Flow settings
proc read_settings {path} {
  set settings {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

set settings [read_settings $::env(CHECK_SETTINGS)]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

set passed 0
set misses {}
proc result {ok item text} {
  global passed misses
  if {$ok} {
    puts "pass  $item: $text"
    incr passed
  } else {
    puts "MISS  $item: $text"
    lappend misses $item
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets of the specification
if {$level eq "user_demod"} {
  set top_layer Metal5
  set supply_layer TopMetal1
  set pin_sides {
    top {bc_* rg_* pass_* cfg_* pw_* bist_* clk rst_n scan_en scan_mode}
    bottom {sym_*}
    left {scan_in*}
    right {scan_out*}
  }
} elseif {$level eq "sic_demod"} {
  set top_layer TopMetal1
  set supply_layer TopMetal2
  set pin_sides {
    top {fe_* clk}
    bottom {dec_*}
    left {reg_* rst_n bist_* scan_*}
  }
} else {
  error "no floorplan targets for $level"
}
set utilization_target 0.54
set utilization_tolerance 0.04
set channel_limit 50.0
set read_register_reach 300.0
set gap_range {160.0 220.0}

# Settings that the targets rest on
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] settings/top_layer \
  "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', the target $top_layer"
result [expr {[setting MACRO_HALO] ne "" && [setting MACRO_HALO] > 0}] settings/halo \
  "MACRO_HALO is '[setting MACRO_HALO]' um"
result [expr {[setting SYNTH_HIERARCHICAL] eq "1"}] settings/hierarchy \
  "SYNTH_HIERARCHICAL is '[setting SYNTH_HIERARCHICAL]'"
if {$level eq "user_demod"} {
  result [expr {[setting PARTITION_UTILIZATION] ne "" && abs([setting PARTITION_UTILIZATION] - $utilization_target) < 1e-6}] \
    settings/utilization "PARTITION_UTILIZATION is '[setting PARTITION_UTILIZATION]', the target $utilization_target"
} else {
  result [expr {[setting PARTITION_CHANNEL] ne "" && [setting PARTITION_CHANNEL] <= $channel_limit}] \
    settings/channel "PARTITION_CHANNEL is '[setting PARTITION_CHANNEL]' um, at most $channel_limit"
}

# Utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {$level eq "user_demod"} {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
} else {
  puts [format "note  utilization: %.1f%% of the core (no target at the top)" [expr {100 * $utilization}]]
}

# Macros: orientation and keep-out
set halo [setting MACRO_HALO]
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  # The partition's context SRAM sits on the south edge, mirrored so its pins
  # face north into the partition; the partitions and the top's single SRAM
  # row are R0.
  if {[string match RM_IHPSG13_1P_256x64* [$master getName]]} {
    set expected MX
  } else {
    set expected R0
  }
  result [expr {$orient eq $expected}] macro/$name/orientation "$orient, target $expected"

  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $margin && [$blockage xMax] >= [$box xMax] + $margin &&
        [$blockage yMin] <= max([$core yMin], [$box yMin] - $margin) &&
        [$blockage yMax] >= min([$core yMax], [$box yMax] + $margin)} {
      set covered 1
      break
    }
  }
  # SRAMs of a bank abut, so their keep-out is one blockage around the pair
  if {!$covered} {
    foreach blockage $blockages {
      if {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax] &&
          [$blockage yMin] <= [$box yMin] - $margin && [$blockage yMax] >= min([$core yMax], [$box yMax] + $margin) &&
          ([$blockage xMin] <= [$box xMin] - $margin || [$blockage xMax] >= [$box xMax] + $margin)} {
        set covered 1
        break
      }
    }
  }
  result $covered macro/$name/keepout "placement blockage of $halo um around it"
}

# Pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} {
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict lappend pin_faults $name "no pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side ""
  if {[$box yMax] >= [$die yMax]} {
    set side top
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  }
  dict lappend pin_found "$wanted $side" $name
}
dict for {key names} $pin_found {
  lassign $key wanted side
  result [expr {$wanted ne "" && $wanted eq $side}] pins/$wanted [format "%d pins on the %s edge (%s ...)" \
    [llength $names] [expr {$side eq "" ? "no" : $side}] [lindex $names 0]]
}

# Partition pin group at the centre of the north edge
if {$level eq "user_demod"} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set spread 0.0
  foreach bterm [$block getBTerms] {
    if {![string match bc_* [$bterm getName]] && ![string match rg_* [$bterm getName]]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2.0 - $centre))}]
  }
  result [expr {2 * [um $spread] <= [lindex $gap_range 0]}] pins/north_group \
    [format "broadcast and regeneration pins span %.1f um around the centre, the drop gap is at least %.0f um" \
      [expr {2 * [um $spread]}] [lindex $gap_range 0]]
}

# Partitions: channels and drop gaps
if {$level eq "sic_demod"} {
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "user_demod"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set west [lindex $partitions [expr {$i - 1}] 1]
    set east [lindex $partitions $i 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {$channel <= $channel_limit}] channel/[$west getName]-[$east getName] \
      [format "%.1f um, at most %.0f" $channel $channel_limit]
  }
  foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west_edge [$die xMin]
    set east_edge [$die xMax]
    foreach sram $srams {
      set sram_box [$sram getBBox]
      if {[$sram_box yMin] < [$box yMax]} {
        continue
      }

      # A row beyond the channel leaves the drop point open
      if {[setting CHANNEL_MIN] ne "" &&
          [um [expr {[$sram_box yMin] - [$box yMax]}]] >= [setting CHANNEL_MIN]} {
        continue
      }
      if {[$sram_box xMax] <= $centre} {
        set west_edge [expr {max($west_edge, [$sram_box xMax])}]
      } elseif {[$sram_box xMin] >= $centre} {
        set east_edge [expr {min($east_edge, [$sram_box xMin])}]
      } else {
        set west_edge $centre
        set east_edge $centre
      }
    }
    set gap [um [expr {$east_edge - $west_edge}]]
    result [expr {$gap >= [lindex $gap_range 0]}] gap/[$inst getName] \
      [format "drop gap of %.1f um above the partition, at least %.0f" $gap [lindex $gap_range 0]]
  }

  # Read registers next to their SRAM's data pins
  set far 0
  set counted 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] ||
        ![regexp {^(u_\w+_w\d_b\d)/.*rd_(even|odd)_q.?\[?(\d+)} [$inst getName] -> bank half bit]} {
      continue
    }
    set sram [$block findInst $bank/u_sram_$half/u_mem]
    if {$sram eq "NULL"} {
      incr far
      continue
    }
    set pin [$sram findITerm "A_DOUT\[$bit\]"]
    lassign [$pin getAvgXY] found x y
    lassign [$inst getLocation] cell_x cell_y
    set distance [um [expr {abs($x - $cell_x) + abs($y - $cell_y)}]]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $read_register_reach} {
      incr far
    }
    incr counted
  }
  result [expr {$counted == 384 && $far == 0}] read_registers \
    [format "%d of 384 bits found, %d beyond %.0f um of their A_DOUT pin, the farthest at %.1f um" \
      $counted $far $read_register_reach $worst]
}

# Layers: signal pins and wires, supply straps and pins
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
proc layer_above {layer limit} {
  global layer_order
  return [expr {[lsearch $layer_order $layer] > [lsearch $layer_order $limit]}]
}
set high_pins 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict set supply_pin_layers $layer 1
      } elseif {[layer_above $layer $top_layer]} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] layers/signal_pins "$high_pins signal pin shapes above $top_layer"
result [expr {[dict keys $supply_pin_layers] eq [list $supply_layer]}] layers/supply_pins \
  "supply pins on [dict keys $supply_pin_layers], target $supply_layer"
set high_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[layer_above [[$box getTechLayer] getName] $supply_layer]} {
        incr high_straps
      }
    }
  }
}
result [expr {$high_straps == 0}] layers/supply_straps "$high_straps supply shapes above $supply_layer"

# Scan chains
# Every flop but a synchronizer's first stage is a scan flop on scan_en, and
# each chain is traced back from its scan output through scan data pins,
# lock-up latches and buffers to the start that the architecture gives it.
# Through the port's buffers and the fanout tree that repair builds
proc from_scan_enable {net} {
  global enable_nets
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $enable_nets $net]} {
    return [dict get $enable_nets $net]
  }
  set ok 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set ok 1
    }
  }
  if {!$ok} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
          set ok [from_scan_enable [[$inst findITerm A] getNet]]
        }
      }
    }
  }
  dict set enable_nets $net $ok
  return $ok
}
set enable_nets {}
set scan_flops {}
set plain_flops 0
set unlisted_plain {}
set bad_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] 0
    if {![from_scan_enable [[$inst findITerm SCE] getNet]]} {
      incr bad_enable
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
    if {![regexp {sync/stage1\$} [$inst getName]]} {
      lappend unlisted_plain [$inst getName]
    }
  }
}

proc chain_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# Returns {start flops latches}, start being port:NAME, pin:INST/PIN or an error
proc trace_chain {end_port} {
  global scan_flops
  set block [ord::get_db_block]
  set bterm [$block findBTerm $end_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "error: no net at $end_port" 0 {}]
  }
  set net [$bterm getNet]
  set flops 0
  set latches {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port:$driver $flops $latches]
    }
    if {$kind eq "none"} {
      return [list "error: undriven net [$net getName]" $flops $latches]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      return [list pin:[$inst getName]/[[$driver getMTerm] getName] $flops $latches]
    }
    if {[string match sg13g2_sdf* $name]} {
      if {[dict get $scan_flops [$inst getName]]} {
        return [list "error: [$inst getName] lies on two chains" $flops $latches]
      }
      dict set scan_flops [$inst getName] 1
      incr flops
      set next SCD
    } elseif {[string match sg13g2_dllrq* $name]} {
      lappend latches [list $flops [$inst getName]]
      set next D
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
      set next A
    } else {
      return [list "error: chain reaches [$inst getName] ($name)" $flops $latches]
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      return [list "error: [$inst getName]/$next is open" $flops $latches]
    }
  }
  return [list "error: no start within 100000 cells" $flops $latches]
}

if {$level eq "user_demod"} {
  set expected {scan_out[0] port:scan_in[0] scan_out[1] port:scan_in[1]
    scan_out[2] port:scan_in[2] scan_out[3] port:scan_in[3]}
  set lockup_ends 1
} else {
  set expected {scan_out[0] pin:u_demod3/scan_out[0] scan_out[1] pin:u_demod3/scan_out[1]
    scan_out[2] pin:u_demod3/scan_out[2] scan_out[3] pin:u_demod3/scan_out[3]
    scan_out[4] port:scan_in[4]}
  set lockup_ends 0
}
if {[dict size $scan_flops] == 0} {
  result 0 chains "not inserted yet ($plain_flops flops without scan)"
} else {
  result [expr {[llength $unlisted_plain] == 0}] chains/plain_flops \
    "$plain_flops plain flops, [llength $unlisted_plain] of them not a synchronizer's first stage [lrange $unlisted_plain 0 4]"
  result [expr {$bad_enable == 0}] chains/enable "$bad_enable scan flops without scan_en on SCE"
  set lengths {}
  dict for {end start} $expected {
    lassign [trace_chain $end] found flops latches
    set ok [expr {$found eq $start}]
    if {$ok && $lockup_ends} {
      set ok [expr {[llength $latches] == 1 && [lindex $latches 0 0] == 0}]
    } elseif {$ok} {
      set ok [expr {[llength $latches] == 0}]
    }
    result $ok chains/$end "from $found, $flops flops, [llength $latches] lock-up latches"
    lappend lengths $flops
  }
  set missing 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missing
    }
  }
  result [expr {$missing == 0}] chains/complete "[dict size $scan_flops] scan flops, $missing on no chain, lengths $lengths"
}

# Partitions' chains threaded at the top
if {$level eq "sic_demod"} {
  set threaded 1
  foreach k {0 1 2 3} {
    set previous port:scan_in\[$k\]
    foreach index {0 1 2 3} {
      set pin [[$block findInst u_demod$index] findITerm scan_in\[$k\]]
      set net [$pin getNet]
      set found none
      while {$net ne "NULL"} {
        lassign [chain_driver $net] kind driver
        if {$kind eq "pin" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
          set net [[[$driver getInst] findITerm A] getNet]
          continue
        }
        set found [expr {$kind eq "port" ? "port:$driver" :
          ($kind eq "pin" ? "pin:[[$driver getInst] getName]/[[$driver getMTerm] getName]" : "none")}]
        break
      }
      if {$found ne $previous} {
        puts "  u_demod$index/scan_in\[$k\] is driven by $found"
        set threaded 0
      }
      set previous pin:u_demod$index/scan_out\[$k\]
    }
  }
  result $threaded chains/threaded "chains 0 to 3 run through u_demod0 to u_demod3"
}

# Misses listed as pending pass on with a note
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set failed 0
foreach miss $misses {
  if {"$level.$miss" in $pending} {
    puts "note  $miss is listed in signoff/pending"
  } else {
    incr failed
  }
}
puts "check_floorplan $level: $passed passed, [llength $misses] missed, $failed not listed as pending"
if {$failed} {
  exit 1
}
