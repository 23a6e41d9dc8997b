# detailed route of the nets without wires, with the flow's settings; the report goes to <::psc_reports>_<report>.rpt
proc psc_fix_detailed_route {{report drc}} {
  set block [ord::get_db_block]
  set reports $::psc_reports
  set reroute_file $::env(RESULTS_DIR)/6_0_reroute.txt
  # the clock roots' rule of double spacing is lifted for the route and put back after it, as in the late change
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule != "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # on DRT-1231 the net is written down (on DRT-0206 make does it from the log), and make starts the step again in
  # a new session
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc ${reports}_$report.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $output all inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      set handle [open $reroute_file a]
      puts $handle [$net getName]
      close $handle
      utl::warn FLW 983 "[$net getName] added to $reroute_file"
    }
    # DRT-0206 (a net whose route the repair left open) names its net outside the logger; make reads it from the log
    error $message
  }
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
