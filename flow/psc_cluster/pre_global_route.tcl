source $::env(PSC_FLOW)/psc_cluster/route_layers.tcl

# repair before the route
# slew, load and setup once more after the tree and the hold buffers, on placement estimates
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
check_placement -verbose
