# Timing ECO on the routed database, before the fill cells: repair on extracted wires, route the
# changes, extract again, and keep a round only if it gains (laypnr's repair_routed_timing)
#
# Run by the flow's 'run' target with RESULTS_DIR and the level's corners; 5_2_route.odb is kept as
# 5_2_route.unrepaired.odb and written again with the repairs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.unrepaired.odb

# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, where a level sets them, take the place of the flow's margins
set margins {}
foreach {option eco flow} {-setup_margin ECO_SETUP_MARGIN SETUP_SLACK_MARGIN -hold_margin ECO_HOLD_MARGIN HOLD_SLACK_MARGIN} {
  foreach name [list $eco $flow] {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend margins $option $::env($name)
      break
    }
  }
}
repair_routed_timing {*}$margins -extract_args [list -ext_model_file $::env(RCX_RULES)]

check_placement
drt::check_drc -output_file $::env(REPORTS_DIR)/5_2_eco_drc.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
