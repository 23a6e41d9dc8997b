# hold repair on the tree database, in a variant of its own, to size the next pass's repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(PSC_FLOW_SDC)

# the tree step's clock wire model, which its balancing used
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# before
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "hold endpoints before: [sta::endpoint_violation_count min]"
puts "setup endpoints before: [sta::endpoint_violation_count max]"

# repair
set start [clock seconds]
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
puts "repair took [expr {[clock seconds] - $start}] s, cells added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

# after
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "hold endpoints after: [sta::endpoint_violation_count min]"
puts "setup endpoints after: [sta::endpoint_violation_count max]"
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
orfs_write_db $::env(RESULTS_DIR)/4_hold.odb
