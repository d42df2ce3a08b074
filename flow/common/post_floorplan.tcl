# After the floorplan, before the supply grid: clock gates' test enables, then
# the scan flops (scan_replace crashes once the grid is built on this kit).
source $::env(FLOW_DIR)/common/test_enable.tcl
source $::env(FLOW_DIR)/common/scan_replace.tcl
