# Abstract and timing view of a level for the one corner in CORNERS, from the stage in
# ABSTRACT_SOURCE and its constraints without driving cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(DESIGN_NAME).views.sdc

set stage [string index $::env(ABSTRACT_SOURCE) 0]
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model carries the insertion delay inside the block, not a source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
