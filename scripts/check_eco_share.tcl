# Share of the start's instances that an ECO changed, against the 3% limit
# A cell counts once when it was added, removed, resized or moved. Fill cells
# (class CORE SPACER) are left out on both sides, since the ECO takes them
# out where the new cells go and fills again after routing.
set limit_pct 3.0

proc fail {text} {
  puts "check_eco_share: FAIL ($text)"
  exit 1
}

proc load {path} {
  if {![file exists $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

# Placed cells by name
proc cells {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set result [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

foreach name {ECO_SHARE_START ECO_SHARE_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set start [cells [load $::env(ECO_SHARE_START)]]
set result [cells [load $::env(ECO_SHARE_RESULT)]]
if {[dict size $start] == 0} {
  fail "no cells in the start database"
}

set added 0
set removed 0
set resized 0
set moved 0
dict for {name item} $start {
  if {![dict exists $result $name]} {
    incr removed
    continue
  }
  lassign $item master location orient
  lassign [dict get $result $name] new_master new_location new_orient
  if {$master ne $new_master} {
    incr resized
  } elseif {$location ne $new_location || $orient ne $new_orient} {
    incr moved
  }
}
dict for {name item} $result {
  if {![dict exists $start $name]} {
    incr added
  }
}

set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $start]}]
puts "start database   $::env(ECO_SHARE_START)"
puts "result database  $::env(ECO_SHARE_RESULT)"
puts "start instances  [dict size $start] (fill cells left out)"
puts "added            $added"
puts "removed          $removed"
puts "resized          $resized"
puts "moved            $moved"
puts [format "changed          %d, %.3f%% of the start (limit %.1f%%)" $changed $share $limit_pct]
if {$changed == 0} {
  fail "the result equals the start"
}
if {$share > $limit_pct} {
  fail [format "%d cells changed, %.3f%% of %d, over %.1f%%" $changed $share [dict size $start] $limit_pct]
}
puts "check_eco_share: PASS"
