# Timing repair after the clock tree

# Balance the two trees and hang the SRAM clock pins on their own branch
source $::env(FLOW_DIR)/macro_clock.tcl

# Read the constraints again with the tree built, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
if {[info exists ::env(LAYOUT_SDC_FILE)]} {
    source $::env(LAYOUT_SDC_FILE)
} else {
    source $::env(FLOW_DIR)/layout.sdc
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
