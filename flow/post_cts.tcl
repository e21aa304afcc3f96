# Port budgets against the built tree, then the timing repair that the tree step leaves out
#
# The constraints are read again once the tree is built, so that every port delay counts from the
# registers' mean clock arrival (a reference pin at each corner) and not from the ideal clock edge.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] port_buffers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
