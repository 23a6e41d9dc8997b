# repair on global-route parasitics
# the buses between the tiles and the top slot are hundreds of microns long, and only the global route gives their
# wires, so slew, load and setup are repaired here once more. hold is repaired after the tree in a session with the
# fast corner alone (flow/psc_cluster/hold.tcl), so this pass repairs setup only.
set psc_place_args [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

repair_design_helper
global_route -start_incremental
detailed_placement {*}$psc_place_args
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement {*}$psc_place_args
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
