# Port budgets after the clock tree
# The budgets count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here before
# timing repair.
source $::env(FLOW_DIR)/common/clock_fanout.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
