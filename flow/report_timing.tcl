set design $::env(PSC_DESIGN)
set kit $::env(FLOW_HOME)/platforms/asap7
set corner_tag [expr {[info exists ::env(PSC_CORNER)] && $::env(PSC_CORNER) == "fast" ? "FF" : "SS"}]

# libraries
# one corner a session, as at sign-off, so that no clock latency mixes corners
source $kit/liberty_suppressions.tcl
suppress_message ORD 2056
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release
  }
}
foreach lib $::env(PSC_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(PSC_RESULTS)/$::env(PSC_STAGE).odb
read_sdc constraints/${design}_func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# summary
puts "design $design, stage $::env(PSC_STAGE), corner $corner_tag, functional mode"
report_design_area
puts "instances [llength [get_cells *]]"
report_worst_slack -max
report_tns
puts "violating endpoints [sta::endpoint_violation_count max]"

# worst paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {fanout cap slew} -digits 1
