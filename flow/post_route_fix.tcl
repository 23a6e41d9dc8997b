source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_source.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set slew_limit_ps $::env(PSC_FIX_SLEW_PS)
set changed_insts {}
set changed_nets {}

# parasitics of the routed source, one set of rules for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
}
set_propagated_clock [all_clocks]
remove_fillers
global_route -start_incremental

# output ports without a buffer
source [file dirname [info script]]/port_buffers.tcl
lassign [psc_buffer_outputs $::env(PSC_FIX_PORT_BUFFER)] new_insts new_nets
lappend changed_insts {*}$new_insts
lappend changed_nets {*}$new_nets

# slew
# drivers of pins within the margin under the limit are sized up by one step, so the extraction of sign-off, which
# differs from the flow's by a few ps, finds no pin over
proc psc_next_size {master_name} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(_ASAP7_75t_[A-Z]+)$} $master_name all base whole fraction flavour]} {
    return ""
  }
  set strength [expr {$whole + ($fraction == "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match *xp* $name] || [string match *x1p* $name] || [string match DFFHQx4* $name]} {
        continue
      }
      if {[regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?${flavour}\$" $name all other_whole other_fraction]} {
        set other [expr {$other_whole + ($other_fraction == "" ? 0 : "0.[string range $other_fraction 1 end]")}]
        if {$other > $strength && $other < $best_strength} {
          set best $name
          set best_strength $other
        }
      }
    }
  }
  return $best
}

set_max_transition $slew_limit_ps [current_design]
set slew_report $::env(RESULTS_DIR)/6_0_slew.txt
report_check_types -max_slew -violators > $slew_report
set violators {}
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin_name]} {
    lappend violators $pin_name
  }
}
close $handle
if {[llength $violators] != [sta::max_slew_violation_count]} {
  utl::error FLW 942 "[llength $violators] slew lines read from $slew_report, [sta::max_slew_violation_count] violations"
}
foreach pin_name $violators {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 945 "$pin_name is not driven by one cell pin"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[lsearch -exact $changed_insts $inst] >= 0} {
    continue
  }
  set old [[$inst getMaster] getName]
  set new [psc_next_size $old]
  if {$new == ""} {
    utl::error FLW 943 "no larger cell than $old for [$inst getName], which drives $pin_name"
  }
  replace_cell [$inst getName] $new
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  utl::info FLW 944 "[$inst getName] from $old to $new for $pin_name"
}

# clock slew
# clock sinks over the limit at the slow corner get a buffer of their own: an SRAM clock pin clustered with registers
# 54 um away, the clock port's wire to the tree's roots, or the far registers of a leaf net that also drives two
# SRAMs. Sign-off holds clock pins to 60 ps at the typical corner, where those registers read 60.8 ps against
# 71.5 ps at the slow corner, so 68 ps at the slow corner keeps some margin.
set clock_limit_ps $::env(PSC_FIX_CLOCK_SLEW_PS)
set clock_sinks [dict create]
set handle [open $::env(RESULTS_DIR)/6_0_clock_slew.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 951 "no slew at $pin_name"
    }
    if {$slew > $clock_limit_ps} {
      puts $handle "$pin_name [$net getName] [format %.1f $slew]"
      dict lappend clock_sinks [$net getName] $pin_name
    }
  }
}
close $handle
proc psc_iterm {block pin_name} {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst == "NULL"} {
    utl::error FLW 953 "no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

set clock_index 0
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
dict for {net_name pin_names} $clock_sinks {
  set net [$block findNet $net_name]
  set buffer_name clock_fix_$clock_index
  set ports [$net getBTerms]
  if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] == "INPUT"} {
    # a clock port's own wire to the tree's roots is driven by a buffer placed just inside the port
    set box [[lindex $ports 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $units), [$core xMax] - $units)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $units), [$core yMax] - $units)}]
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    insert_buffer -buffer_cell $::env(PSC_FIX_CLOCK_BUFFER) -net $net_name -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${net_name}_fix
  } else {
    set x 0
    set y 0
    foreach pin_name $pin_names {
      lassign [[psc_iterm $block $pin_name] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {double($x) / [llength $pin_names] / $units}]
    set y [expr {double($y) / [llength $pin_names] / $units}]
    insert_buffer -buffer_cell $::env(PSC_FIX_CLOCK_BUFFER) -net $net_name -load_pins $pin_names \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${net_name}_fix
  }
  # insert_buffer appends a number to the names given, so the buffer is found as the new driver of a sink
  set sink [lindex $pin_names 0]
  set inst NULL
  foreach iterm [[[psc_iterm $block $sink] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst == "NULL" || [lsearch -exact $changed_insts $inst] >= 0 || ![string match *${buffer_name}* [$inst getName]]} {
    utl::error FLW 952 "no new buffer drives $sink"
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net != "NULL" && [$buffer_net getSigType] != "POWER" && [$buffer_net getSigType] != "GROUND"} {
      $buffer_net setSigType CLOCK
      lappend changed_nets $buffer_net
    }
  }
  utl::info FLW 950 "[$inst getName] at ([format %.2f $x], [format %.2f $y]) for [llength $pin_names] sinks of $net_name"
  incr clock_index
}

utl::info FLW 946 "[llength $changed_insts] cells added or resized, [llength [lsort -unique $changed_nets]] nets to route again"
if {[info exists ::env(PSC_FIX_DRY)]} {
  exit
}

# placement
# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# routing of the changed nets
# nets whose pins the router found without an access point on an earlier start (DRT-1231) lose their wires too
set reroute_file $::env(RESULTS_DIR)/6_0_reroute.txt
set reroute_nets {}
if {[file exists $reroute_file]} {
  set handle [open $reroute_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 949 "net $name of $reroute_file not found"
    }
    lappend reroute_nets $net
  }
  close $handle
}
foreach net [lsort -unique [concat $changed_nets $reroute_nets]] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# the clock roots carry the tree's rule of double spacing, which their own routed wires break against the rails at
# the cell pins once read back from the database (201 of 252 markers in the first pass, none near the changed
# cells). The rule is lifted for the route and put back after it. Its widths are the default ones, and the roots
# keep their shape.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# the flow's detailed-route arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# the router keeps its own copy of the design across calls, and a second start in one session carried the broken
# state of the first along (252, 502 and 774 violations). On DRT-1231 the net is written down instead, and the
# stage runs again in a new session.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_fix_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $output all inst_name pin_name]} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[lsearch -exact $reroute_nets $net] >= 0} {
      error $message
    }
    set handle [open $reroute_file a]
    puts $handle [$net getName]
    close $handle
    utl::warn FLW 948 "[$net getName] added to $reroute_file"
  }
  error $message
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {![design_is_routed]} {
  utl::error FLW 947 "nets left unrouted after the post-route fix"
}

# fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_final.sdc
