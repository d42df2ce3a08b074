# Partition's share of the reset bypass, for the ECO round that sizes the reset tree
# In shift, scan_mode hands rst_n to every flop past the synchronizer, and the
# top's delay and the partition's must add up to at most the 8.0 ns crossing
# bound in flat timing. The partition takes 3.2 ns from its pin to the last
# reset pin and leaves the rest to the top (specification, Resets).
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
set_max_delay 3.2 -ignore_clock_latency -from [get_ports rst_n]
