# repair after global routing
# the buses between the tiles and the top slot are hundreds of microns long, so slew, load and setup are repaired
# once more here and reported on global-route parasitics before and after. hold is repaired after the tree in a
# session with the fast corner alone (flow/psc_cluster/hold.tcl), so this pass repairs setup only.
# The resizer stops on RSZ-0074 when it builds a net's tree from CUGR's routes (cluster_grt_6 and cluster_grt_7), so
# the repairs run on placement estimates.
set psc_place_args [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]

proc psc_grt_report {stage} {
  estimate_parasitics -global_routing
  puts "global-route parasitics, $stage"
  report_worst_slack -max
  report_tns -max
  puts "slew violations: [sta::max_slew_violation_count]"
  puts "capacitance violations: [sta::max_capacitance_violation_count]"
  puts "setup endpoints: [sta::endpoint_violation_count max]"
  report_check_types -max_slew -max_capacitance -violators -format end -max_count 20
}

psc_grt_report "before repair"

# the nets are then routed globally afresh, which takes CUGR 16 s. Its incremental mode failed both ways: a detailed
# placement after edits that it had not followed crashed in its callback on a removed buffer's net (cluster_grt_8),
# and with the edits followed it stopped on GRT-0265, a segment of its own routes that is not a line (cluster_grt_9).
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement {*}$psc_place_args
# the first routes are cleared first, or the second route counts them as usage (90,036 overflow, cluster_grt_10)
grt::clear_route_guides
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

psc_grt_report "after repair"
report_worst_slack -min
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
