# Timing model of one level's final layout at one corner, or its constraints of one mode
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Libraries, with the residual SRAMs and the partition's own model of this
# corner at the top
read_db $::env(HANDOFF_SOURCE)
set name [[ord::get_db_block] getName]
read_liberty $platform/lib/$cell_lib($corner).lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_lib($corner).lib
if {[info exists ::env(HANDOFF_PARTITION_LIBS)]} {
  read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_lib($corner).lib
  read_liberty $::env(HANDOFF_PARTITION_LIBS)/user_demod_$corner.lib
}

# Parasitics of this corner
# A SPEF whose names miss the netlist leaves its nets without wire and the
# model optimistic, so drivers without parasitics are held to 1% of the nets.
# The tree builder's dummy loads drive nothing and are not counted.
proc read_parasitics {} {
  read_spef $::env(HANDOFF_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      continue
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects [$pin net]]]} {
      lappend bare [get_full_name $pin]
    }
  }
  set nets [llength [get_nets *]]
  puts "Parasitics: [llength $bare] loaded drivers of $nets nets without them [lrange $bare 0 4]"
  if {[llength $bare] > 0.01 * $nets} {
    error "[file tail $::env(HANDOFF_SPEF)] leaves [llength $bare] of $nets nets without parasitics"
  }
}

if {[info exists ::env(HANDOFF_MODE)]} {
  # Constraints of one mode as sign-off reads them, with the clock tree's
  # latencies resolved into reference pins
  read_parasitics
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$name.$::env(HANDOFF_MODE).sdc
  write_sdc -no_timestamp $out/$name.$::env(HANDOFF_MODE).sdc
} else {
  # Timing model, from the functional constraints without the clock ports'
  # drivers, as the flow's views are written
  set ::env(WRITE_VIEWS) 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$name.func.sdc
  read_parasitics
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
}
