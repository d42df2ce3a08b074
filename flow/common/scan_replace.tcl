# Scan flops, before the supply grid
# Every flop of the netlist becomes its scan twin with the test enable on
# scan_en; the scan data pins are left open until scan_stitch.tcl orders the
# chains by placement. The first stage of a synchronizer keeps its plain flop,
# since a chain that ends on it would put a second source in front of the
# synchronizer (architecture, Clocks, resets and test).
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "no scan_en net for the scan flops' test enables"
  }
  set replaced 0
  set kept 0
  set others {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
          ![string match *slgcp* $master_name]} {
        lappend others "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    if {[regexp {sync/stage1\$} $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    if {$twin eq "NULL"} {
      utl::error FLW 911 "no scan twin [dict get $twins $master_name] in the libraries"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set parent [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$parent ne "NULL" && $parent ne [$block getTopModule]} {
      $parent addInst $scan_inst
    }
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
  }
  if {[llength $others]} {
    utl::error FLW 912 "sequential cells without a scan twin: [join [lrange $others 0 9] {, }]"
  }
  puts "Scan flops: $replaced replaced, $kept synchronizer first stages kept plain"
}

scan_replace_flops
