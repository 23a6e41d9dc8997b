# figures on global-route parasitics
# the repair itself runs ahead of the route (flow/psc_cluster/pre_global_route.tcl), because every way of repairing
# on CUGR's routes failed: the resizer stops on RSZ-0074 when it builds a net's tree from them (cluster_grt_6 and
# cluster_grt_7), a detailed placement after the edits crashed in the router's callback (cluster_grt_8), the
# incremental route stopped on GRT-0265 (cluster_grt_9), and a second route in the session counted the first as
# usage (90,036 overflow, cluster_grt_10 and cluster_grt_11)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"
puts "setup endpoints: [sta::endpoint_violation_count max]"
report_check_types -max_slew -max_capacitance -violators -format end -max_count 20
