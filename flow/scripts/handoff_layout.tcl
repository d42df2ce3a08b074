# Netlists, abstract and parasitics of one level's final layout
read_db $::env(HANDOFF_SOURCE)
set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)

# Netlists
# Fill cells have no signal pin and no devices, so both netlists leave them
# out, as the sign-off command's netlists do.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Parasitics, only where no sign-off extraction of this database exists
if {[info exists ::env(HANDOFF_RULES)]} {
  # The extraction rules hold no via resistance, and the flow's set_layer_rc
  # left a tenth of the kit's in the database (Via1 at 2 ohm for 20), so the
  # cuts get the technology LEF's values, as in the sign-off extraction.
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([\d.]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "Via resistance of $layer: $ohms ohm"
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
