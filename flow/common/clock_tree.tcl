# Clock tree, before the tree builder
# In the partition nine flops in ten sit behind a clock gate. The builder treats each gate as a
# macro sink with the latency of its own branch and delays the free registers
# to match, so each gate moves to the centre of the registers it clocks, which
# keeps its branch short, and gates join only near neighbours in a cluster.
# Leaves take at most 8 sinks (the kit's fanout limit), and repeaters on the
# trunks stand CTS_BUF_DISTANCE apart: at 100 um a 2 mm trunk took 20
# buffers. At the top the builder also takes each partition's clock pin as a
# sink at the insertion delay of its timing view.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
  } elseif {[string match sg13g2_slgcp* $name]} {
    dict incr kinds clock_gate
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    if {$sinks} {
      set x [expr {min(max($sum_x / $sinks, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($sum_y / $sinks, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  } elseif {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
    dict incr kinds flop
  } elseif {[string match sg13g2_dl* $name]} {
    dict incr kinds latch
  }
}
puts "Clock sinks by kind: $kinds"
puts "Clock gates moved to their registers' centre: $moved"
detailed_placement

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 4 -macro_clustering_max_diameter 200 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
