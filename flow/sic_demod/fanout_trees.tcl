# Fanout trees on high-fanout signal nets
# The flow's fanout repair strings buffers into chains. On trial rep the
# region resets ran through up to ten buf_1 and buf_2 (4.7 ns), so the reset
# bypass in shift missed its 8.0 ns bound by 0.42 ns, and a select net in
# rank took 3.5 ns through eight of them (runs/top_floorplan.rst). Every
# signal net with more loads than TOP_TREE_FANOUT gets a tree here instead.
# Its loads are split by recursive bisection along the longer side, each
# group gets a buffer at its centre, and the same repeats on those buffers
# until the driver has no more loads than that. Repair then sizes the
# buffers and puts repeaters on the long branches.
set block [ord::get_db_block]
set tree_limit $::env(TOP_TREE_FANOUT)
set tree_master [[ord::get_db] findMaster $::env(TOP_TREE_BUFFER)]

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {(([llength $items] + $limit - 1) / $limit / 2) * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  return $loads
}

# Nets to build, before any tree changes the list
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $tree_limit} {
    continue
  }
  set clock 0
  foreach item $loads {
    if {[[[lindex $item 2] getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend wide $net
  }
}

set trees 0
set buffers 0
set deepest 0
foreach net $wide {
  set level 0
  set loads [net_loads $net]
  while {[llength $loads] > $tree_limit} {
    set index 0
    foreach group [split_groups $loads $tree_limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set name tree_[$net getId]_${level}_$index
      set buffer [odb::dbInst_create $block $tree_master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      incr index
      incr buffers
    }
    incr level
    set loads [net_loads $net]
  }
  set deepest [expr {max($deepest, $level)}]
  incr trees
}
global_connect
puts "Fanout trees: $trees nets, $buffers buffers, at most $deepest levels"
