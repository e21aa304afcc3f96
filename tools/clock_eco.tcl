# Clock ECO on the routed top, ahead of the timing ECO: the clock trees evened out on extracted wires
# without looking at the data paths (laypnr's repair_clock_tree), their changes routed and extracted,
# a round kept only if the skew falls
#
# Run by the flow's 'run' target; 5_2_route.odb is kept as 5_2_route.unclocked.odb and written again.
# On revision 3's top it took the tree's own skew at SS from 45.8 to 35.7 ps. The hold margin that it
# spends is restored by the timing ECO after it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.unclocked.odb

repair_clock_tree -no_timing -judge_by skew -extract_args [list -ext_model_file $::env(RCX_RULES)]

check_placement
drt::check_drc -output_file $::env(REPORTS_DIR)/5_2_clock_drc.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_2_route.odb
