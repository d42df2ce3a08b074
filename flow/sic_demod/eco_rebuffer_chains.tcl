# Chains of repair buffers on failing setup paths, taken out ahead of the
# repairs
# The flow's setup repair after global routing can string buffers of fanout
# one, each feeding only the next, along a path and then fail on it: on the
# top's base at global route, u_rank/best_power_q[15] missed setup by
# 1.40 ns behind 21 such buffers (u_rank/rebuffer11652 to rebuffer11672,
# about 0.16 ns each). For each endpoint under ECO_CHAIN_SLACK ns of setup
# slack (default 0), its worst path is walked, and every run of at least
# ECO_CHAIN_MIN (default 4) buffers in a row whose names start with
# "rebuffer" and whose output drives one load only is removed. The round's
# repairs then buffer and size those nets again from the routed parasitics,
# and its hold repair adds what hold needs.

proc chain_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set chain_slack [chain_setting ECO_CHAIN_SLACK 0]
set chain_min [chain_setting ECO_CHAIN_MIN 4]

# A repair buffer of fanout one, by its output pin on the path
proc chain_buffer {pin} {
  if {[string first "/" [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {![regexp {(^|/)rebuffer[0-9]+$} $name]} {
      return ""
    }
    if {![string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $inst] name]]} {
      return ""
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      return ""
    }
    return $name
  }
  return ""
}

set chains {}
set removal [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $chain_slack -corner slow]
foreach path $paths {
  set run {}
  foreach point [concat [get_property $path points] {{}}] {
    set name ""
    if {$point ne ""} {
      set name [chain_buffer [get_property $point pin]]
    }
    if {$name ne ""} {
      if {[lindex $run end] ne $name} {
        lappend run $name
      }
      continue
    }
    # An input pin of the next buffer keeps the run going; anything else ends it
    if {$point ne ""} {
      set pin [get_property $point pin]
      if {[string first "/" [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {(^|/)rebuffer[0-9]+$} $inst]} {
          continue
        }
      }
    }
    if {[llength $run] >= $chain_min} {
      lappend chains [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [llength $run]]
      if {![dict exists $removal [lindex $run 0]]} {
        dict set removal [lindex $run 0] $run
      }
    }
    set run {}
  }
}

set count 0
foreach run [dict values $removal] {
  incr count [llength $run]
}
puts "ECO chains: [llength $paths] endpoints under $chain_slack ns, [llength $chains] paths through runs of $chain_min or more repair buffers, [dict size $removal] runs of $count buffers"
foreach chain [lrange [lsort -real -index 1 $chains] 0 19] {
  lassign $chain endpoint slack length
  puts [format "  %8.3f ns  %3d buffers  %s" $slack $length $endpoint]
}
# Each run is taken out in the database: the loads of its last buffer move
# to the net of its first buffer's input, and the buffers and the nets
# between them go. (remove_buffers stops on GRT-0703 here, since the
# round's incremental global route holds no segment for the joined net.)
set block [ord::get_db_block]
foreach run [dict values $removal] {
  set insts {}
  foreach name $run {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "ECO chains: no instance $name"
    }
    lappend insts $inst
  }
  set input_net [[[lindex $insts 0] findITerm A] getNet]
  set output_net [[[lindex $insts end] findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    utl::error FLW 981 "ECO chains: [lindex $run 0] or [lindex $run end] is not connected"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne [lindex $insts end]} {
      lappend loads $iterm
    }
  }
  if {[llength [$output_net getBTerms]] > 0} {
    utl::error FLW 982 "ECO chains: [lindex $run end] drives a port"
  }
  set between {}
  foreach inst $insts {
    set net [[$inst findITerm X] getNet]
    lappend between $net
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach net $between {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ECO chains: [dict size $removal] runs taken out"
