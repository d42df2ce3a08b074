# Top's share of the reset bypass, for the top's timing ECO round
# In shift, scan_mode hands rst_n straight to every flop, and the top's delay
# to a partition's rst_n pin and the partition's own must add up to at most
# the 8.0 ns crossing bound in flat timing (specification, Resets). The
# functional constraints give the top 4.8 ns to the partitions' pins, but
# the partitions' timing views carry a recovery check on rst_n from the
# functional mode, so the top's timer measured the 4.8 ns against that check
# and accepted 6.75 ns there. Flat timing of the routed top on eco5
# (scripts/flat_timing.tcl, shift, slow) read 5.19 ns from rst_n to
# u_demod3/rst_n and 3.36 ns inside the partition with its recovery time,
# 0.58 ns over the bound. The budget is therefore set on the cells that drive
# the partitions' rst_n pins, where no check of the views applies: 4.55 ns
# leaves the partition its measured 3.36 ns and 0.09 ns for the last wire.
# Sourced by flow/common/eco.tcl (ECO_EXTRA_SDC) after the flow's constraints.
foreach partition_pin {u_demod0/rst_n u_demod1/rst_n u_demod2/rst_n u_demod3/rst_n} {
  set reset_net [get_nets -of_objects [get_pins $partition_pin]]
  set reset_driver [get_pins -of_objects $reset_net -filter "direction == output"]
  if {[llength $reset_driver] != 1} {
    error "reset budget: $partition_pin has [llength $reset_driver] drivers"
  }
  set_max_delay 4.55 -ignore_clock_latency -from [get_ports rst_n] -to $reset_driver
}
