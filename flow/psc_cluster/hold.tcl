# hold repair after the tree, with the fast corner alone
# with both corners loaded, the control clock generated at its gate takes the slow corner's latency up to the gate
# at the fast corner too, and repair then chases hold misses that sign-off, one corner at a time, does not see
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(PSC_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -min
report_tns -min
puts "hold endpoints before: [sta::endpoint_violation_count min]"
puts "setup endpoints before: [sta::endpoint_violation_count max]"

set cells_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
puts "hold buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

report_worst_slack -min
report_tns -min
puts "hold endpoints after: [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
