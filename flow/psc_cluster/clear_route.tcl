# second route of the nets that the timing round's last route left with violations (make cluster-eco-clear, variant
# eco_clear), on the database of the result paths' swaps
# The result nets res_tdata[102] and [78] ran on the first M6 track above the notch, where a VIA56 ends its M5 0.069
# um from the notch's obstructions, and res_tdata[108] ended an M2 wire 0.018 um from its west edge, and then, with M2
# blocked there, an M4 wire 0.007 um from it, to reach the last M3 track before the edge. Their box guides gave them
# one gcell along the notch, so here they take FastRoute's guides, and that M6 track and strips of
# PSC_CLEAR_SIDE_UM on M2 and M3 along the west edge are blocked for the route. A net of PSC_CLEAR_WIRES is drawn
# instead of routed (flow/psc_cluster/eco_wires.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_source.sdc
source $::env(PSC_FLOW)/psc_cluster/short_guides.tcl
source $::env(PSC_FLOW)/psc_cluster/detailed_route.tcl
source $::env(PSC_FLOW)/psc_cluster/open_pins.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::psc_reports $::env(REPORTS_DIR)/6_0_clear

# nets of the report
set report $::env(PSC_CLEAR_REPORT)
if {![file exists $report]} {
  utl::error FLW 1046 "route report $report not found"
}
set marked [psc_report_nets $report]
source $::env(PSC_CLEAR_WIRES)
set drawn [dict keys $psc_drawn_wires]
set marked [lmap net $marked {expr {[$net getName] in $drawn ? [continue] : $net}}]
utl::info FLW 1048 "[llength $marked] nets of $report are routed again: [lmap net $marked {$net getName}]"

# strips along the notch's edges inside the die
set blocked {}
lassign [psc_notch] n1 m1 n2 m2
set die [$block getDieArea]
set track_layer [$tech findLayer $::env(PSC_CLEAR_TRACK_LAYER)]
set tracks [[$block findTrackGrid $track_layer] getGridY]
set half [expr {[$track_layer getWidth] / 2}]
set spacing [$track_layer getSpacing]
foreach {edge side} [list $m2 1 $m1 -1] {
  if {$edge in [list [$die yMin] [$die yMax]]} {
    continue
  }
  set near [lsort -integer [lmap y $tracks {expr {($y - $half - $edge) * $side >= $spacing ? $y : [continue]}}]]
  set track [expr {$side > 0 ? [lindex $near 0] : [lindex $near end]}]
  lappend blocked [odb::dbObstruction_create $block $track_layer $n1 [expr {$track - $half}] $n2 \
    [expr {$track + $half}]]
}
set strip [expr {round($::env(PSC_CLEAR_SIDE_UM) * $dbu)}]
foreach {edge side} [list $n1 -1 $n2 1] {
  if {$edge in [list [$die xMin] [$die xMax]]} {
    continue
  }
  foreach name $::env(PSC_CLEAR_SIDE_LAYERS) {
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {min($edge, $edge + $side * $strip)}] $m1 [expr {max($edge, $edge + $side * $strip)}] $m2]
  }
}
utl::info FLW 1049 "[llength $blocked] obstructions for the route: [lmap obstruction $blocked {
  set box [$obstruction getBBox]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]"

# drawn wires, before the route, so that the route's report covers them
foreach {name paths} $psc_drawn_wires {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 1053 "drawn net $name not found"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer x y kind
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    if {$kind eq "RECT"} {
      $encoder addRect {*}[lrange $path 4 end]
    } elseif {[string match VIA* $kind]} {
      $encoder addTechVia [$tech findVia $kind]
    } else {
      $encoder addPoint {*}[lrange $path 3 4]
    }
  }
  $encoder end
  utl::info FLW 1055 "$name drawn"
}

# route
# with drawn wires alone the route still runs, for its report
if {[llength $marked] || [llength $drawn]} {
  source $::env(PSC_FLOW)/psc_cluster/route_layers.tcl
  global_route -start_incremental
  psc_reconnect_nets $marked
  global_route -end_incremental
  set unguided [lmap net $marked {expr {[llength [$net getGuides]] ? [continue] : $net}}]
  if {[llength $unguided]} {
    utl::error FLW 1050 "no guides from FastRoute for [lmap net $unguided {$net getName}]"
  }
  psc_fix_detailed_route drc
  orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
  set handle [open ${::psc_reports}_drc.rpt]
  set markers [regexp -all -inline {srcs:[^\n]*} [read $handle]]
  close $handle
  utl::info FLW 1056 "[llength $markers] violations after the route"
  foreach name $drawn {
    set own [lmap marker $markers {expr {[string first "net:$name " "$marker "] >= 0 ? $marker : [continue]}}]
    if {[llength $own]} {
      utl::error FLW 1054 "drawn wire of $name has [llength $own] violations: [lrange $own 0 4]"
    }
  }
}
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

set open [psc_open_pins [$block getNets]]
if {![design_is_routed -verbose] || [llength $open]} {
  utl::error FLW 1051 "nets left unrouted after the route, and [llength $open] pins that their nets' wires miss:\
    [lrange $open 0 9]"
}
utl::info FLW 1052 "every pin of every routed net is reached by its wire"
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_final.sdc
