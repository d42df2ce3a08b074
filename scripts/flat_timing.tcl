# Flat setup and hold of the top with its four partitions, one corner and mode a session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
# Sign-off run folders that the netlists and extractions come from
set top_run [setting FLAT_TOP_RUN build/signoff/sic_demod]
set partition_run [setting FLAT_PARTITION_RUN build/signoff/user_demod]
set top_netlist [setting FLAT_TOP_NETLIST $top_run/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $partition_run/layout/final.v]
# The sign-off run names its extraction after the corner's Liberty
proc corner_spef {run corner} {
  set found [glob -nocomplain $run/parasitics/${corner}_*.spef]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "$run/parasitics/$corner.spef"}]
}
set top_spef [setting FLAT_TOP_SPEF [corner_spef $top_run $corner]]
set partition_spef [setting FLAT_PARTITION_SPEF [corner_spef $partition_run $corner]]
set partitions {u_demod0 u_demod1 u_demod2 u_demod3}

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  error "FLAT_CORNER is '$corner', expected slow or fast"
}
if {$mode ni {func shift}} {
  error "FLAT_MODE is '$mode', expected func or shift"
}
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef constraints/sic_demod.$mode.sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Libraries
# The standard cells' Liberty is the one that the flow and the sign-off
# runs read, from the flow's platform: the kit's own copy is a later
# revision (0.1.4 against 0.1.3, other tables), and with it the flat top
# read the partition's worst register path 0.28 ns worse than the
# partition's sign-off run did (teco3, runs/top_signoff.rst)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {![file readable $platform_lib/sg13g2_stdcell_$cell_corner($corner).lib]} {
  error "missing input $platform_lib/sg13g2_stdcell_$cell_corner($corner).lib"
}
read_liberty $platform_lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

# Netlists
# The partition is read as a module, never as its timing model, so the top's
# paths run on into its registers.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design sic_demod
foreach instance $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "user_demod"} {
    error "$instance is not an instance of the partition's netlist"
  }
}

# Parasitics
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/sic_demod.$mode.sdc

if {[info exists ::flat_timing_load_only]} {
  return
}

# Inputs of the run
puts "flat timing: sic_demod with $partitions, mode $mode, corner $corner"
puts "  netlists $top_netlist, $partition_netlist"
puts "  parasitics $top_spef, $partition_spef (once per partition)"
set failed {}

# Annotation
# A SPEF whose names miss the netlist leaves its nets without wire, which
# would pass with optimistic figures, so the count of bare drivers is held
# to a small share of the nets.
# Drivers whose net reaches no load (the tree builder's dummy loads, the
# SRAMs' unused second read port) carry no wire in either SPEF and are
# counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed annotation report: $annotation"
}
set bare 0
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation report names $name, which is not a pin of the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr unloaded
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
            [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    incr bare
  }
}
if {$bare + $unloaded != $listed} {
  error "annotation report lists $listed unannotated drivers, $bare + $unloaded read"
}
set nets [llength [get_nets -hierarchical *]]
puts [format "  annotation: %d drivers without parasitics and %d partly, of %d nets (%d more drive no load)" \
  $bare $partial $nets $unloaded]
if {$bare + $partial > 0.01 * $nets} {
  lappend failed "parasitics missing on [expr {$bare + $partial}] nets"
}

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "  $check: no constrained path"
    lappend failed "$check unconstrained"
    continue
  }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "  %-5s WNS %8.3f ns  TNS %10.3f ns  %6d endpoints below zero  worst %s -> %s" \
    $check $worst $total $violators $from $to]
  if {$worst < 0} {
    lappend failed "$check WNS [format %.3f $worst] ns"
  }
}

if {[llength $failed]} {
  puts "flat_timing $mode $corner: FAIL ([join $failed {, }])"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
