# Clock buffers above the kit's fanout limit
# The tree builder gives a small gated clock one root buffer for all its
# sinks, up to 32 of them, while Liberty allows a fanout of 8 on clocks too.
# Each such buffer now drives new buffers of its own kind, one for every
# group of at most 8 sinks, placed at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set master [$inst getMaster]
    for {set first 0} {$first < [llength $keyed]} {incr first $limit} {
      set group [lrange $keyed $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set name [$inst getName]_split_$added
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
    incr split
  }
  global_connect
  puts "Clock buffers split for fanout: $split, buffers added: $added"
}

split_clock_fanout 8
