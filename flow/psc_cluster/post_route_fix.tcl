# post-route fix of the cluster (make cluster-fix, variant fix)
# the routed base's slew, load, setup and hold are repaired on its extracted parasitics, and the changed cells'
# nets are routed again. Sessions, chosen by PSC_FIX_STEP:
#   setup    both corners: cells off unfed rails, clock slew, tile clock pads, signal slew, load, setup
#                                                                                      6_0_source.odb -> 6_0_setup.odb
#   hold     the fast corner alone (make passes CORNERS=fast)                          6_0_setup.odb  -> 6_0_hold.odb
#   recover  both corners: setup again, hold buffers kept as they are                  6_0_hold.odb   -> 6_0_recover.odb
#   rehold   the fast corner alone, as hold, after the recovery                       6_0_recover.odb -> 6_0_rehold.odb
#   eco_setup  both corners: slew, load and setup alone, for the late change   6_0_source.odb -> 6_0_setup.odb
#   close    both corners: hold buffers stepped down on paths that miss setup, and
#            nets over the slew limit listed for the route (flow/psc_cluster/close.tcl) 6_0_source.odb -> 6_0_rehold.odb
#   route    both corners: legalize the changed cells, route their nets again, fill    -> 6_1_fill.odb
#   finish   both corners: what route does after its detailed route, from 6_0_routed.odb  -> 6_1_fill.odb
# hold has a session of its own, since with both corners loaded the control clock generated at its gate takes the
# slow corner's latency at the fast corner too (flow/psc_cluster/hold.tcl). The fast corner alone sees no slow
# setup, and in cluster_fix_3 it put up to five hold buffers (0.56 ns at SS) on register-file paths with 0.39 ns of
# slow setup slack (sign-off: setup -0.171 ns). The hold step therefore times setup with the data delays derated
# late by the slow-to-fast ratio (PSC_FIX_HOLD_SETUP_DERATE), so that the repair buffers only where the slow corner
# has room; hold is timed with the fast corner's delays as they are.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(PSC_FIX_STEP)
# the recovery's resizing and moves can cost hold again, and with both corners loaded it cannot see hold at the fast
# corner (sign-off of cluster_fixc: -9.5 ps at FF on 19 endpoints after +21.7 ps at the end of its hold step), so a
# second hold session follows it
set source [dict get {setup 6_0_source hold 6_0_setup recover 6_0_hold rehold 6_0_recover route 6_0_rehold
                      finish 6_0_routed close 6_0_source eco_setup 6_0_source} $step]
# the route starts from the last step's database: the rehold step's, or the setup step's where that step is the
# round's only one (the late change's round, PSC_FIX_ROUTE_FROM = 6_0_setup)
if {$step == "route" && [info exists ::env(PSC_FIX_ROUTE_FROM)] && $::env(PSC_FIX_ROUTE_FROM) != ""} {
  set source $::env(PSC_FIX_ROUTE_FROM)
}
load_design $source.odb 6_0_source.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/6_0_fix
set ::psc_reports $reports
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed base. The placement estimate comes first, so that a net that a step changes is estimated
# from its Steiner tree instead of a wire-load model: in cluster_fix_3, repair_design drove new 143 um nets with
# BUFx2 cells, which it took for unloaded, and sign-off read 0.572 ns of slew at their ends. Extracted nets keep
# the SPEF's values.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
}
set_propagated_clock [all_clocks]

proc psc_counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] != "CORE_WELLTAP"
                && ![string match DECAP* [$master getName]]}]
}

proc psc_figures {label} {
  set handle [open $::psc_reports.txt a]
  puts $handle "$label ($::env(CORNERS)): setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    [sta::endpoint_violation_count max] endpoints; hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    [sta::endpoint_violation_count min] endpoints; slew [sta::max_slew_violation_count],\
    load [sta::max_capacitance_violation_count]"
  close $handle
}

if {$step in {setup close eco_setup}} {
  file delete $reports.txt
  remove_fillers
  # cells before the fix, for the count of changed cells and the nets to route again
  set handle [open $::env(RESULTS_DIR)/6_0_cells_before.txt w]
  foreach inst [$block getInsts] {
    if {[psc_counted $inst]} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  close $handle
  psc_figures "before"
}

if {$step == "close"} {
  source $::env(PSC_FLOW)/psc_cluster/close.tcl
  set swapped [psc_close_setup $::env(PSC_FIX_CLOSE_HOLD_MARGIN_PS)]
  psc_figures "after $swapped hold buffers stepped down"
  set nets [psc_close_slew_nets $::env(PSC_FIX_CLOSE_SLEW_PS) $::env(PSC_GUIDE_LONG_UM)]
  set handle [open $::env(RESULTS_DIR)/6_0_reroute.txt a]
  foreach name $nets {
    puts $handle $name
  }
  close $handle
  utl::info FLW 1016 "$swapped hold buffers stepped down, [llength $nets] nets over $::env(PSC_FIX_CLOSE_SLEW_PS) ps\
    listed for the route: $nets"
  orfs_write_db $::env(RESULTS_DIR)/6_0_rehold.odb
  exit
}

if {$step == "setup"} {
  source $::env(PSC_FLOW)/psc_cluster/rails.tcl
  psc_clear_unfed_rails
  psc_clear_channels
  # the moves leave the estimator's state behind the SPEF (EST-0104 in repair_design), so both are read again
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
  }
  source $::env(PSC_FLOW)/psc_cluster/clock_slew.tcl
  # the tree step's balance and trunk buffers are dont_touch, and a marked cell's pins cannot be connected, so the
  # mark is lifted while clock buffers go in (flow/psc_cluster/clock_balance.tcl, psc_cb_protect)
  set ::psc_cb_procedures_only 1
  source $::env(PSC_FLOW)/psc_cluster/clock_balance.tcl
  psc_cb_protect 0
  psc_clock_slew $::env(PSC_FIX_SLEW_PS) $::env(PSC_FIX_CLOCK_BUFFER)
  # a tile whose registers come late against the top's on the extraction lifts the top's tree, and one that comes
  # early gets one more clock pad, a round at a time (flow/psc_cluster/tile_balance.tcl)
  if {[info exists ::env(PSC_FIX_TILE_BALANCE)] && $::env(PSC_FIX_TILE_BALANCE) == 1} {
    source $::env(PSC_FLOW)/psc_cluster/tile_balance.tcl
    set pads [psc_tile_balance $::env(RESULTS_DIR)/6_0_source.spef $::env(RESULTS_DIR)/6_0_source.sdc]
    psc_figures "after $pads tile clock pads"
  }
  psc_cb_protect 1
  # sign-off's slew limit is 0.32 ns; the target below it leaves room for the reroute of the changed nets
  set_max_transition $::env(PSC_FIX_SLEW_PS) [current_design]
  psc_figures "after cells off unfed rails and clock buffers, at a $::env(PSC_FIX_SLEW_PS) ps slew target"
  repair_design_helper
  repair_timing_helper -setup
  psc_figures "after slew, load and setup"
  orfs_write_db $::env(RESULTS_DIR)/6_0_setup.odb
  exit
}

# the late change's round (make cluster-eco-fix) repairs slew, load and setup on the ECO's extraction, with the
# re-plan's port budgets, and leaves out what the setup step does besides: cells moved off unfed rails and out of the
# channels, and clock buffers, since the clock tree and the unchanged cells' places are frozen. The ECO stage's
# database missed the result outputs by 106.9 ps and res_tready to the result clock gate by 60.1 ps at SS, with 6
# pins over the slew limit on the new result routes (sign-off run psc_cluster_eco21). repair_design and
# repair_timing leave the clock nets alone.
if {$step == "eco_setup"} {
  # the fillers' removal leaves the estimator's state behind the SPEF (EST-0104 in repair_design on the ECO's
  # database, cluster_eco_23), so both are read again, as in the setup step
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
  }
  set_max_transition $::env(PSC_FIX_SLEW_PS) [current_design]
  psc_figures "at a $::env(PSC_FIX_SLEW_PS) ps slew target"
  repair_design_helper
  # no buffer is removed and no hold buffer is resized. With removal, the repair took 12 buffers out, among them
  # hold buffers of the job stream, whose window at the re-plan's 0.50 ns is narrow (about 100 ps of delay needed
  # at FF, at most about 390 ps at SS); the hold step put them back on 19 endpoints, and the job stream then missed
  # setup by 110.3 ps at SS (trial on the ECO stage's database of cluster_eco_23, probe of its rehold step).
  # Without removal but with the hold buffers free, the resizing still left 4 hold misses at FF (-10.6 ps), and the
  # hold step's buffers then cost 110.2 ps of SS setup again (second trial).
  set held {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing_helper -setup -skip_buffer_removal
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  psc_figures "after slew, load and setup"
  orfs_write_db $::env(RESULTS_DIR)/6_0_setup.odb
  exit
}

if {$step in {hold rehold}} {
  psc_figures "before hold"
  set derate $::env(PSC_FIX_HOLD_SETUP_DERATE)
  set_timing_derate -late -data $derate
  psc_figures "before hold, setup with data delays derated by $derate"
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  psc_figures "after hold, setup with data delays derated by $derate"
  unset_timing_derate
  psc_figures "after hold"
  orfs_write_db $::env(RESULTS_DIR)/6_0_$step.odb
  exit
}

# setup again with both corners, where the hold buffers of the step before cost slow setup; no buffer is removed,
# and hold buffers are not resized, so that hold stays as the hold step left it
if {$step == "recover"} {
  psc_figures "before recovery"
  # the sizing moves would otherwise swap hold buffers for plain ones (59 of 80 in a trial)
  set held {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing_helper -setup -skip_buffer_removal
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  psc_figures "after recovery"
  orfs_write_db $::env(RESULTS_DIR)/6_0_recover.odb
  exit
}

if {$step == "route"} {
  # route
  # changed cells against the source
  set before [dict create]
  set handle [open $::env(RESULTS_DIR)/6_0_cells_before.txt]
  foreach line [split [string trim [read $handle]] \n] {
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  proc psc_changes {before} {
    set changes [dict create added {} removed {} resized {} moved {}]
    set after [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![psc_counted $inst]} {
        continue
      }
      set name [$inst getName]
      set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      dict set after $name $state
      if {![dict exists $before $name]} {
        dict lappend changes added $name
        continue
      }
      lassign [dict get $before $name] master location orient
      if {$master != [lindex $state 0]} {
        dict lappend changes resized $name
      }
      if {$location != [lindex $state 1] || $orient != [lindex $state 2]} {
        dict lappend changes moved $name
      }
    }
    dict for {name state} $before {
      if {![dict exists $after $name]} {
        dict lappend changes removed $name
      }
    }
    return $changes
  }

  # the changed nets are routed globally by FastRoute's incremental mode. CUGR over the whole design, with the other
  # nets keeping their wires, left nets of new hold buffers without guides (GRT-0076, cluster_fix_1). The incremental
  # router takes as changed only the nets that change in this session, so each net of an earlier step's change is
  # connected again below.
  source $::env(PSC_FLOW)/psc_cluster/route_layers.tcl
  global_route -start_incremental

  # only the added and resized cells may move
  set changes [psc_changes $before]
  set free [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  set free_set [dict create]
  foreach name $free {
    dict set free_set $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $free_set [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # nets to route again: every net on a cell that was added, resized or moved, and nets that lost a removed cell
  set changes [psc_changes $before]
  set touched [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" && ![dict exists $touched [$net getName]]} {
      # a net whose removed cell took a pin away keeps a wire to nowhere; one without pins is gone anyway
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict set touched [$net getName] $net
      }
    }
  }
  set reroute_file $::env(RESULTS_DIR)/6_0_reroute.txt
  set rerouted {}
  if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    foreach name [split [string trim [read $handle]] \n] {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        utl::error FLW 981 "net $name of $reroute_file not found"
      }
      dict set touched $name $net
      lappend rerouted $net
    }
    close $handle
  }
  source $::env(PSC_FLOW)/psc_cluster/short_guides.tcl
  psc_reconnect_nets [dict values $touched]

  set handle [open ${reports}_changes.txt w]
  set changed 0
  foreach kind {added removed resized moved} {
    incr changed [llength [dict get $changes $kind]]
    puts $handle "$kind [llength [dict get $changes $kind]]"
  }
  puts $handle "changed $changed of [dict size $before] top cells, [dict size $touched] nets routed again"
  foreach kind {added removed resized moved} {
    foreach name [dict get $changes $kind] {
      puts $handle "$kind $name"
    }
  }
  close $handle
  utl::info FLW 982 "[join [lmap kind {added removed resized moved} {format "%s %d" $kind [llength [dict get $changes $kind]]}] {, }] of [dict size $before] top cells; [dict size $touched] nets routed again"

  global_route -end_incremental
  # changed nets that the incremental router left without guides would stay unrouted (327 short nets of new hold
  # buffers in cluster_fix_2); flow/psc_cluster/short_guides.tcl gives them guides
  # a net of an earlier start's stop gets the box guides in place of the global route's
  # with PSC_FIX_SUPPLY_KEEPOUTS = 1 (the late change's round) the blocks' supply-pin layers are cut out of the box
  # guides as well: in the ECO's timing round (cluster_eco_fix_2) nine new nets on box guides ran over u_tile2 on
  # M6, where its straps are pins, not obstructions, and held 10 of the 88 violations left after three passes.
  # Not yet run with it.
  set supply_keepouts [expr {[info exists ::env(PSC_FIX_SUPPLY_KEEPOUTS)] && $::env(PSC_FIX_SUPPLY_KEEPOUTS) == 1}]
  set unguided [psc_short_guides [dict values $touched] $rerouted \
    [psc_block_keepouts [$block getDbUnitsPerMicron] 0 $supply_keepouts]]
  utl::info FLW 985 "[llength $unguided] of [dict size $touched] changed nets given box guides, $::psc_patched_pins pins\
    patched to their nets' guides: [lrange $unguided 0 9]"
  if {[info exists ::env(PSC_FIX_STOP)] && $::env(PSC_FIX_STOP) == "global_route"} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_global_route.odb
    exit
  }
}

source $::env(PSC_FLOW)/psc_cluster/detailed_route.tcl

# the detailed router ended with no violation and one net left without wires in cluster_fixc (_2192_, beside the
# net of a DRT-0206 stop); a second call routes what the first left. The finish step makes that second call on the
# routed database of a route step that stopped on the check.
# A net whose wire misses one of its pins (net11508 in cluster_fixc, flow/psc_cluster/open_pins.tcl) loses its wire
# and is routed by that second call too.
source $::env(PSC_FLOW)/psc_cluster/open_pins.tcl
if {$step == "route"} {
  psc_fix_detailed_route
  # the routed database is written before the check, so that a miss can be read
  orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
}

# nets left with violations
# With PSC_FIX_MARKED_ROUTE = 1 (the late change's round) every signal net that the route's report names loses its
# wires and is routed again, in up to PSC_FIX_MARKED_ROUNDS rounds, on box guides that keep
# PSC_FIX_BLOCK_CLEARANCE_UM off every block, as in the late change's own second route. FastRoute's guides had taken the new nets of
# cluster_eco_fix into the 0.96 um edge strip that u_tile2's abstract leaves free on M3 to M5 for its pins: 209 of the
# 224 violations after the third pass lay within 20 um of the tile's south-east corner, most of them shorts between
# those nets at x 262.2 um, y 308.4 um and with the tile's M6.
set marked_route [expr {[info exists ::env(PSC_FIX_MARKED_ROUTE)] && $::env(PSC_FIX_MARKED_ROUTE) == 1}]
if {$marked_route && $step in {route finish}} {
  source $::env(PSC_FLOW)/psc_cluster/short_guides.tcl
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set top_level [psc_metal_level [$tech findLayer $::env(MAX_ROUTING_LAYER)]]
  set ::psc_block_clearance [expr {round($::env(PSC_FIX_BLOCK_CLEARANCE_UM) * $dbu)}]
  set clearance $::psc_block_clearance

  lassign [psc_notch] n1 m1 n2 m2

  # keep-outs: the blocks, and the notch widened by the clearance. The ECO's route ran res_tdata[102] on M6 and
  # res_tdata[78] on M5 80 nm above the notch's edge, and res_tdata[108] on M2 10 nm beside it, closer than the
  # layers' spacing to its obstructions, and a second route on guides that reached the edge kept them there.
  set keepouts [psc_block_keepouts $dbu 1 1]
  lappend keepouts [list [expr {$n1 - $clearance}] [expr {$m1 - $clearance}] [expr {$n2 + $clearance}] \
    [expr {$m2 + $clearance}] $top_level]

  # rounds: each reads the last route's report and writes its own (6_0_fix_drc_marked_<round>.rpt); a finish
  # after a stopped route starts at PSC_FIX_MARKED_FIRST
  set first [expr {[info exists ::env(PSC_FIX_MARKED_FIRST)] ? $::env(PSC_FIX_MARKED_FIRST) : 1}]
  # nets matching PSC_FIX_MARKED_KEEP keep their wires: the result nets res_tdata[78], [102] and [108], whose
  # spacings to the notch's obstructions at its edge the ECO stage left, kept them on box guides in the first round,
  # and with the notch widened in the second and third rounds the reroute moved them onto res_tdata[121] and [84]
  # (9, then 20 violations)
  set keep [expr {[info exists ::env(PSC_FIX_MARKED_KEEP)] && $::env(PSC_FIX_MARKED_KEEP) != "" ? $::env(PSC_FIX_MARKED_KEEP) : "\0"}]
  for {set round $first} {$round <= $::env(PSC_FIX_MARKED_ROUNDS)} {incr round} {
    set report [expr {$round == 1 ? "${reports}_drc.rpt" : "${reports}_drc_marked_[expr {$round - 1}].rpt"}]
    set marked [lmap net [psc_report_nets $report] {expr {[string match $keep [$net getName]] ? [continue] : $net}}]
    if {![llength $marked]} {
      break
    }
    utl::warn FLW 1038 "round $round: [llength $marked] nets with violations after the last route lose their wires\
      and are routed again: [lrange [lmap net $marked {$net getName}] 0 9]"
    # a net with a pin on a block gets FastRoute's guides instead, as in the route step: on box guides
    # path_x_fine[87] came down from M7 over u_tile2 onto its M4 pin, through the tile's M5 and M6 obstructions.
    # It did so on FastRoute's guides as well, and with top-level obstructions over the pin's covered end it came
    # down just beside them (runs/held_write.rst, section Layout); the late change's last stage draws its wire
    # (flow/psc_cluster/clear_route.tcl).
    set pinned {}
    set boxed {}
    foreach net $marked {
      set on_block 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set on_block 1
        }
      }
      if {$on_block} {
        lappend pinned $net
      } else {
        lappend boxed $net
      }
    }
    if {[llength $pinned]} {
      source $::env(PSC_FLOW)/psc_cluster/route_layers.tcl
      global_route -start_incremental
      psc_reconnect_nets $pinned
      global_route -end_incremental
      set unguided [lmap net $pinned {expr {[llength [$net getGuides]] ? [continue] : $net}}]
      if {[llength $unguided]} {
        utl::error FLW 1045 "round $round: no guides from FastRoute for [lmap net $unguided {$net getName}]"
      }
    }
    foreach net $boxed {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    psc_short_guides $boxed $boxed $keepouts
    psc_fix_detailed_route drc_marked_$round
    orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
  }
}

set open [psc_open_pins [$block getNets]]
if {![design_is_routed -verbose] || [llength $open]} {
  utl::warn FLW 1006 "nets left unrouted after the detailed route, and [llength $open] pins that their nets' wires\
    miss: [lrange $open 0 9]; it runs once more"
  foreach name [lsort -unique [lmap pair $open {lindex $pair 0}]] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  psc_fix_detailed_route
  orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
  if {![design_is_routed -verbose]} {
    utl::error FLW 984 "nets left unrouted after the fix"
  }
  set open [psc_open_pins [$block getNets]]
  if {[llength $open]} {
    utl::error FLW 1007 "[llength $open] pins that their nets' wires miss after the fix: [lrange $open 0 9]"
  }
}
utl::info FLW 1008 "every pin of every routed net is reached by its wire"

# fill and supply
# global_connect skips cells marked dont_touch (the spares), so the mark is lifted for the call
filler_placement $::env(FILL_CELLS)
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_final.sdc
