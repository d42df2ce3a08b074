# Clock gates from synthesis
# Yosys ties the test enable of every inferred gate low. Join those pins to
# scan_en here so that shift clocks every flop behind a gate.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "no scan_en net to join the clock gates' test enables to"
}

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL" && $net eq $scan_enable} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr joined
}
puts "Clock gates joined to scan_en: $joined"

# Tie cells left without a load by the change
foreach inst [$block getInsts] {
  if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
