source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set port_pattern $::env(PSC_ECO_PORTS)
set reports $::env(REPORTS_DIR)/6_0_eco

# parasitics of the routed base and the budgets of the re-plan
# the SDC is read twice: the load reads it before the tree counts as built, so that no port delay has a reference
# pin yet, which OpenSTA could not replace
if {[file exists $::env(RESULTS_DIR)/6_0_source.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source.spef
  }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_0_eco.sdc

set result_outputs [get_ports -quiet -filter "direction == output" res_*]
set job_inputs [get_ports -quiet {job_tvalid job_tdata*}]
if {[file exists $::env(RESULTS_DIR)/6_0_source.spef]} {
  report_checks -path_delay max -to $result_outputs -group_path_count 3 -format end > ${reports}_before.txt
  report_checks -path_delay max -from $job_inputs -group_path_count 3 -format end >> ${reports}_before.txt
}

remove_fillers

# cells before the change
proc psc_counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] != "CORE_WELLTAP"
                && ![string match DECAP* [$master getName]]}]
}
set before {}
foreach inst [$block getInsts] {
  if {[psc_counted $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# notch edge
# the south-facing edge of the die that is not its bottom; its end away from the die's bounding box is the inner
# corner. The interior lies left of each edge on a counter-clockwise outline.
set outline [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] == [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set count [llength $points]
set twice_area 0
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
  set twice_area [expr {$twice_area + $x1 * $y2 - $x2 * $y1}]
}
set die [$block getDieArea]
set edges {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
  if {$y1 != $y2 || $y1 == [$die yMin]} {
    continue
  }
  if {($x2 > $x1) == ($twice_area > 0)} {
    lappend edges [list $y1 $x1 $x2]
  }
}
if {[llength $edges] != 1} {
  utl::error FLW 960 "expected one south-facing notch edge, found [llength $edges] in the outline {$points}"
}
lassign [lindex $edges 0] edge_y x1 x2
if {$x1 > [$die xMin] && $x1 < [$die xMax]} {
  set corner_x $x1
  set edge_end $x2
} else {
  set corner_x $x2
  set edge_end $x1
}
set direction [expr {$edge_end > $corner_x ? 1 : -1}]
utl::info FLW 961 "notch south-facing edge at y [expr {$edge_y / double($dbu)}] um, inner corner at x [expr {$corner_x / double($dbu)}] um"

# pins
# a horizontal edge takes the flow's vertical pin layer, one pin every PSC_ECO_PIN_PITCH_TRACKS tracks from the start
# offset on, in the order that the ports had along their old edge. With a pin on every track (131 pins within
# 6.2 um in cluster_eco_17) the vias down to them from M6 and M7 crowded the inner corner, where most of the
# violations outside the spine sat after the twelfth pass.
set layer [$tech findLayer $::env(IO_PLACER_V)]
if {[$layer getDirection] != "VERTICAL"} {
  utl::error FLW 962 "[$layer getName] is not a vertical layer"
}
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set start [expr {$corner_x + $direction * round($::env(PSC_ECO_PIN_START_UM) * $dbu)}]
set first_track [expr {$direction > 0 ? int(ceil(($start - $track_origin) / double($track_step)))
                                       : int(floor(($start - $track_origin) / double($track_step)))}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp $port_pattern [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ports [list $bterm $centre_x $centre_y [expr {max([$box getDX], [$box getDY])}]]
  }
}
if {![llength $ports]} {
  utl::error FLW 963 "no port matches $port_pattern"
}
set ports [lsort -integer -index 1 [lsort -integer -index 2 $ports]]
if {$direction < 0} {
  set ports [lreverse $ports]
}
set half_width [expr {[$layer getWidth] / 2}]
# A slot is skipped where a vertical supply strap on the pin layer or above, up to the top routing layer, crosses the edge within
# PSC_ECO_PIN_STRAP_CLEARANCE_UM of the pin: the top's M7 straps stand in pairs every 10.5 um over the edge, and
# with pins under them (res_tdata[14] at x 332.496 um under the VDD strap from 332.339 to 332.883 um) the nets that
# come down on M7 could not reach their pins; shorts and spacings with the straps and the tile's M6 below them were
# left on res_tdata[14], [16], [17], [37] and [38] (cluster_eco_23, and the touched-net route of cluster_eco_24).
set clearance [expr {round($::env(PSC_ECO_PIN_STRAP_CLEARANCE_UM) * $dbu)}]
# straps that reach within 5 um above the edge (the top's M7 straps start at the M6 straps in the gap, 0.37 um above
# it) over the span that the pins may take
set band [expr {5 * $dbu}]
set span_low [expr {min($corner_x, $corner_x + $direction * round($::env(PSC_ECO_PIN_SPAN_UM) * $dbu))}]
set span_high [expr {max($corner_x, $corner_x + $direction * round($::env(PSC_ECO_PIN_SPAN_UM) * $dbu))}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] == "NULL"} {
        continue
      }
      set strap_layer [$box getTechLayer]
      if {[$strap_layer getType] == "ROUTING" && [$strap_layer getDirection] == "VERTICAL"
          && [$strap_layer getRoutingLevel] >= [$layer getRoutingLevel]
          && [$strap_layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
          && [$box yMin] < $edge_y + $band && [$box yMax] > $edge_y
          && [$box xMax] > $span_low && [$box xMin] < $span_high} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set pin_at {}
set index 0
set slot 0
set skipped 0
set first_x ""
foreach entry $ports {
  lassign $entry bterm old_x old_y length
  while {1} {
    set x [expr {$track_origin + ($first_track + $direction * $slot * $::env(PSC_ECO_PIN_PITCH_TRACKS)) * $track_step}]
    incr slot
    set free 1
    foreach strap $straps {
      if {$x + $half_width > [lindex $strap 0] && $x - $half_width < [lindex $strap 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
    incr skipped
  }
  if {$first_x == ""} {
    set first_x $x
  }
  if {abs($x - $corner_x) > round($::env(PSC_ECO_PIN_SPAN_UM) * $dbu)} {
    utl::error FLW 964 "[$bterm getName] would stand [expr {abs($x - $corner_x) / double($dbu)}] um from the inner corner"
  }
  # the port is connected again before its pin moves, so that the global router sees a net whose pin has moved
  set port_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $port_net
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_width}] $edge_y [expr {$x + $half_width}] [expr {$edge_y + $length}]
  $bpin setPlacementStatus FIRM
  dict set pin_at [$bterm getName] [list $x [expr {$edge_y + $length / 2}]]
  incr index
}
utl::info FLW 965 "$index pins of $port_pattern on [$layer getName] from x [expr {$first_x / double($dbu)}] to\
  [expr {$x / double($dbu)}] um, [expr {$::env(PSC_ECO_PIN_PITCH_TRACKS) * $track_step / double($dbu)}] um apart;\
  $skipped slots skipped within [expr {$clearance / double($dbu)}] um of [llength $straps] vertical supply straps"

# gap above the edge
# the macro that the edge faces leaves a gap between the die edge and its obstructions. Only part of the gap's
# horizontal tracks is given to the result nets, those nearest the inner corner in pin order. The others reach their
# pins from the channel beyond the macro through a new buffer placed there, and run down to the pin on the layers
# that the macro leaves free.
set pin_low [expr {min($corner_x, $x)}]
set pin_high [expr {max($corner_x, $x)}]
set facing ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] >= $edge_y && [$box xMin] < $pin_high && [$box xMax] > $pin_low
      && ($facing == "" || [$box yMin] < [[$facing getBBox] yMin])} {
    set facing $inst
  }
}
set gap_nets [llength $ports]
if {$facing != ""} {
  set gap [expr {[[$facing getBBox] yMin] - $edge_y}]
  set channel_y [[$facing getBBox] yMax]
  set tracks 0
  foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] == "ROUTING" && [$tech_layer getDirection] == "HORIZONTAL"
        && [$tech_layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        && [$tech_layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      incr tracks [expr {$gap / [$tech_layer getPitch]}]
    }
  }
  set gap_nets [expr {min([llength $ports], int($tracks * $::env(PSC_ECO_GAP_SHARE)))}]
  utl::info FLW 975 "[$facing getName] leaves a gap of [expr {$gap / double($dbu)}] um with $tracks horizontal tracks; $gap_nets result nets use it, [expr {[llength $ports] - $gap_nets}] come down from y [expr {$channel_y / double($dbu)}] um"
}

# result chains
# each port's chain of buffers and inverters, whose inner nets feed nothing else, is cut down to the cells that lie
# on the new route: a cell stays if passing it costs at most the detour allowance. A removed odd inverter count is
# made up by a spare inverter, and the cell next to the port must be a buffer, a spare if one is left.
set detour [expr {round($::env(PSC_ECO_DETOUR_UM) * $dbu)}]
set wire_limit [expr {round($::env(PSC_ECO_WIRE_UM) * $dbu)}]
set port_buffer $::env(PSC_ECO_BUFFER)

proc psc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc psc_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc psc_stage {inst} {
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst findITerm A] != "NULL"
                && [$inst findITerm Y] != "NULL"}]
}

proc psc_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc psc_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc psc_detour {from to point} {
  return [expr {[psc_distance $from $point] + [psc_distance $point $to] - [psc_distance $from $to]}]
}

# the unused spare of a master kind (BUF or INV) with the least detour between two points
proc psc_take_spare {kind from to} {
  global spares
  set best ""
  set best_cost 0
  foreach inst $spares {
    if {![string match ${kind}* [[$inst getMaster] getName]]} {
      continue
    }
    set cost [psc_detour $from $to [psc_centre $inst]]
    if {$best == "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best != ""} {
    set spares [lsearch -all -inline -not -exact $spares $best]
  }
  return $best
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [psc_stage $inst]
      && [string match spare_tie_* [[[$inst findITerm A] getNet] getName]]} {
    lappend spares $inst
  }
}
utl::info FLW 966 "[llength $spares] unused spare buffers and inverters"

set touched {}
set moved {}
set new_cells 0
set removed_count 0
set spares_used 0
set order 0
foreach entry $ports {
  set bterm [lindex $entry 0]
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set pin [dict get $pin_at $name]
  set waypoint [expr {$order < $gap_nets ? "" : [list [lindex $pin 0] $channel_y]}]
  incr order
  lappend touched [$port_net getName]

  # chain from the upstream net to the downstream net
  set chain {}
  if {[$bterm getIoType] == "OUTPUT"} {
    if {[llength [psc_loads $port_net]]} {
      utl::error FLW 967 "output $name also feeds cells inside"
    }
    set net $port_net
    while {1} {
      set driver [psc_driver $net]
      if {$driver == "NULL"} {
        utl::error FLW 968 "net [$net getName] of $name has no driver"
      }
      set inst [$driver getInst]
      if {![psc_stage $inst]} {
        break
      }
      set chain [linsert $chain 0 $inst]
      set net [[$inst findITerm A] getNet]
      if {[llength [psc_loads $net]] != 1 || [llength [$net getBTerms]]} {
        break
      }
    }
    set upstream $net
    set downstream $port_net
    set from [psc_centre [[psc_driver $upstream] getInst]]
    set to [expr {$waypoint == "" ? $pin : $waypoint}]
  } else {
    set net $port_net
    while {[llength [psc_loads $net]] == 1 && [llength [$net getBTerms]] <= ($net == $port_net)} {
      set inst [[lindex [psc_loads $net] 0] getInst]
      if {![psc_stage $inst] || [[$inst findITerm A] getNet] != $net} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    set upstream $port_net
    set downstream $net
    set from [expr {$waypoint == "" ? $pin : $waypoint}]
    set sum_x 0
    set sum_y 0
    set loads [psc_loads $downstream]
    foreach iterm $loads {
      lassign [psc_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set to [list [expr {$sum_x / max(1, [llength $loads])}] [expr {$sum_y / max(1, [llength $loads])}]]
  }

  # cells on the new route
  set kept {}
  set removed {}
  set removed_inverters 0
  foreach inst $chain {
    if {[psc_detour $from $to [psc_centre $inst]] <= $detour} {
      lappend kept $inst
    } else {
      lappend removed $inst
      if {[string match INV* [[$inst getMaster] getName]]} {
        incr removed_inverters
      }
    }
  }
  if {$removed_inverters % 2} {
    set inverter [psc_take_spare INV $from $to]
    if {$inverter == ""} {
      # no spare inverter is left, so the removed one nearest the route stays and moves to the upstream end
      set inverter ""
      foreach inst $removed {
        if {[string match INV* [[$inst getMaster] getName]]
            && ($inverter == "" || [psc_detour $from $to [psc_centre $inst]] < [psc_detour $from $to [psc_centre $inverter]])} {
          set inverter $inst
        }
      }
      set removed [lsearch -all -inline -not -exact $removed $inverter]
      $inverter setLocation {*}$from
      $inverter setPlacementStatus PLACED
      lappend moved $inverter
    } else {
      incr spares_used
    }
    # the inverter goes where its detour is least
    set best 0
    set best_cost -1
    set stops [concat [list $from] [lmap inst $kept {psc_centre $inst}] [list $to]]
    for {set position 0} {$position < [llength $stops] - 1} {incr position} {
      set cost [psc_detour [lindex $stops $position] [lindex $stops [expr {$position + 1}]] [psc_centre $inverter]]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $position
        set best_cost $cost
      }
    }
    set kept [linsert $kept $best $inverter]
  }

  # the port's own buffer, which is the channel's buffer where the net comes down from there
  set port_end [expr {[$bterm getIoType] == "OUTPUT" ? "end" : 0}]
  if {$waypoint != ""} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] eco_channel_buffer_[regsub -all {[][]} $name _]]
    $buffer setLocation {*}$waypoint
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    incr new_cells
    set kept [expr {$port_end == 0 ? [linsert $kept 0 $buffer] : [concat $kept [list $buffer]]}]
  }
  set next_to_port [lindex $kept $port_end]
  if {$next_to_port == "" || ![string match BUF* [[$next_to_port getMaster] getName]]} {
    set buffer [psc_take_spare BUF [expr {$port_end == 0 ? $from : [psc_centre [lindex $kept end]]}] $pin]
    if {$buffer != ""} {
      incr spares_used
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] eco_port_buffer_[regsub -all {[][]} $name _]]
      $buffer setLocation {*}$pin
      $buffer setPlacementStatus PLACED
      lappend moved $buffer
      incr new_cells
    }
    set kept [expr {$port_end == 0 ? [linsert $kept 0 $buffer] : [concat $kept [list $buffer]]}]
  }

  # repeaters where a stretch of the new route is longer than the wire limit
  if {[$bterm getIoType] == "OUTPUT"} {
    set stops [concat [list $from] [lmap inst $kept {psc_centre $inst}] [list $pin]]
  } else {
    set stops [concat [list $pin] [lmap inst $kept {psc_centre $inst}] [list $to]]
  }
  set position 0
  while {$position < [llength $stops] - 1} {
    set a [lindex $stops $position]
    set b [lindex $stops [expr {$position + 1}]]
    if {[psc_distance $a $b] <= $wire_limit} {
      incr position
      continue
    }
    # a spare serves if it is within the limit of the stretch's start and takes at least half the limit off it
    set repeater [psc_take_spare BUF $a $b]
    if {$repeater == "" || [psc_distance $a [psc_centre $repeater]] > $wire_limit
        || [psc_distance [psc_centre $repeater] $b] > [psc_distance $a $b] - $wire_limit / 2} {
      if {$repeater != ""} {
        lappend spares $repeater
      }
      set repeater [odb::dbInst_create $block [$db findMaster $port_buffer] eco_repeater_${new_cells}]
      set fraction [expr {double($wire_limit) / [psc_distance $a $b]}]
      $repeater setLocation [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction)}] \
        [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction)}]
      $repeater setPlacementStatus PLACED
      lappend moved $repeater
      incr new_cells
    } else {
      incr spares_used
    }
    set kept [linsert $kept $position $repeater]
    set stops [linsert $stops [expr {$position + 1}] [psc_centre $repeater]]
    incr position
  }

  # rewire
  # only terminals whose net changes are disconnected, since the global router drops the wires of every net it
  # sees touched and routes again only those whose pins moved
  if {$kept == $chain} {
    puts "eco $name: [llength $chain] in chain, unchanged"
    continue
  }
  set old_nets {}
  foreach inst $removed {
    foreach pin_name {A Y} {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net != "NULL"} {
        lappend old_nets [$net getName]
      }
    }
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
    incr removed_count
  }
  set net $upstream
  set last [expr {[llength $kept] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set inst [lindex $kept $position]
    # spares are dont_touch, which odb honours on a disconnect, so the mark is lifted while they are wired
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    if {[$input getNet] != $net} {
      if {[$input getNet] != "NULL"} {
        lappend old_nets [[$input getNet] getName]
        $input disconnect
      }
      $input connect $net
      lappend touched [$net getName]
    }
    set output [$inst findITerm Y]
    if {$position == $last} {
      set net $downstream
    } elseif {[$output getNet] != "NULL" && [$output getNet] != $downstream && ![llength [[$output getNet] getBTerms]]} {
      set net [$output getNet]
    } else {
      set net [odb::dbNet_create $block eco_net_[regsub -all {[][]} $name _]_$position]
    }
    if {[$output getNet] != $net} {
      if {[$output getNet] != "NULL"} {
        lappend old_nets [[$output getNet] getName]
        $output disconnect
      }
      $output connect $net
      lappend touched [$net getName]
    }
    $inst setDoNotTouch $protected
  }
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      continue
    }
    # a net left with its driver alone (a spares' tie net whose every spare the change took) is taken off the
    # driver: the detailed router stops on a net of one pin (DRT-0222, cluster_eco_5)
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && ![llength [$net getBTerms]] && [[lindex $iterms 0] isOutputSignal]} {
      set driver [[lindex $iterms 0] getInst]
      set protected [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      [lindex $iterms 0] disconnect
      $driver setDoNotTouch $protected
      set iterms {}
    }
    if {![llength $iterms] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } else {
      lappend touched $net_name
    }
  }
  puts "eco $name: [llength $chain] in chain, [llength $removed] removed, kept [lmap inst $kept {$inst getName}]"
}
utl::info FLW 969 "$removed_count cells removed, $new_cells added, $spares_used spares used, [llength $moved] to legalize"

# placement
# only the new and moved cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# changed cells
set after {}
foreach inst [$block getInsts] {
  if {[psc_counted $inst]} {
    dict set after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name state} $after {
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
set changed 0
set handle [open ${reports}_changes.txt w]
foreach kind {added removed resized moved} {
  set names [dict get $changes $kind]
  incr changed [llength $names]
  puts $handle "$kind [llength $names]"
}
set share [expr {100.0 * $changed / [dict size $before]}]
puts $handle "changed $changed of [dict size $before] top cells ([format %.2f $share]%)"
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    puts $handle "$kind $name"
  }
}
close $handle
utl::info FLW 970 "[join [lmap kind {added removed resized moved} {format "%s %d" $kind [llength [dict get $changes $kind]]}] {, }]: $changed of [dict size $before] top cells ([format %.2f $share]%)"

# routing of the touched nets
set touched_nets {}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net != "NULL"} {
    lappend touched_nets $net
  }
}
set reroute_file $::env(RESULTS_DIR)/6_0_reroute.txt
if {[file exists $reroute_file]} {
  set handle [open $reroute_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 971 "net $name of $reroute_file not found"
    }
    lappend touched_nets $net
  }
  close $handle
}
set touched_nets [lsort -unique $touched_nets]
proc psc_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# global route
# Only the touched nets lose their wires. Only the flow's layer settings are read: its pre-route hook also repairs
# the whole design on placement estimates, which would change cells outside the ECO.
# On the unrouted trials, FastRoute's incremental mode overflowed the tile and the notch to reach the new pins, and
# CUGR over the whole design led the nets from the channel down over the tile on M7 (runs/cluster_eco.rst). On the
# routed base, CUGR gives every net new guides, and the detailed router's first pass then stood at 37,009
# violations after a fifth of the die, at 20 GB on 6 threads (cluster_eco_7, stopped): it routes the whole design
# again. FastRoute's incremental mode, as in the post-route fix, gives guides to the touched nets alone; each is
# connected again inside the incremental window, so that the router takes it as changed. PSC_ECO_GLOBAL_ROUTER
# chooses (fastroute or cugr). Either way, short touched nets without guides, and the spares' tie nets, get the
# guides of a short net (flow/psc_cluster/short_guides.tcl).
source $::env(PSC_FLOW)/psc_cluster/route_layers.tcl
source $::env(PSC_FLOW)/psc_cluster/short_guides.tcl
set router [expr {[info exists ::env(PSC_ECO_GLOBAL_ROUTER)] ? $::env(PSC_ECO_GLOBAL_ROUTER) : "fastroute"}]
if {$router == "fastroute"} {
  global_route -start_incremental
  psc_reconnect_nets $touched_nets
  global_route -end_incremental
  set failed 0
} elseif {$router == "cugr"} {
  psc_destroy_wires $touched_nets
  # CUGR writes no guides for some short touched nets and then stops on the first of them (GRT-0076 on
  # eco_net_res_tdata_120__0, between two adjacent spares, cluster_eco_1); the stop is taken only for that message
  utl::teeStringBegin
  set failed [catch {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file ${reports}_congestion.rpt
  } message]
  set output [utl::teeStringEnd]
  if {$failed && ![regexp {GRT-0076} $output]} {
    error $message
  }
} else {
  utl::error FLW 1004 "PSC_ECO_GLOBAL_ROUTER is $router, not fastroute or cugr"
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
# Every touched net gets box guides in place of the global route's, with the blocks cut out of them on the layers
# that they block. FastRoute's incremental mode kept the base's guides of the moved result ports (res_tdata[66]
# still ran to its old pin on the die's north edge in cluster_eco_gr16), and the patch from a new pin to the nearest
# old guide then spanned u_tile2 and u_tile3 on M1 to M7; the spares' tie nets, which lose the spares that the
# change takes, had guides from CUGR that missed the tie cell's pin (DRT-0222 on spare_tie_INVx2_ASAP7_75t_R/L,
# cluster_eco_4).
# the blocks' supply pins count as well, so that M6 over a tile, where its straps lie, is cut out (cluster_eco_21)
set keepouts [psc_block_keepouts [$block getDbUnitsPerMicron] 1 1]
# and a net without a pin on a block keeps PSC_ECO_BLOCK_CLEARANCE_UM off its outline: on the touched-net route of
# cluster_eco_24, 21 of the 67 violations after its third pass were result nets in the spine whose M6 and M4 wires
# ended 25 nm from u_tile5's west edge (end-of-line spacings with the tile), inside box guides that reached the edge
set ::psc_block_clearance [expr {round($::env(PSC_ECO_BLOCK_CLEARANCE_UM) * $dbu)}]
# the notch lies outside the die and carries the database's obstructions on every layer; a box from a result
# register to a pin beyond the inner corner covers part of it, and in cluster_eco_18 the result
# nets were routed into it (1,146 of the 1,269 violations after the tenth pass were shorts with its obstructions on
# M2, V2 and M3), so it is cut out of every touched net's boxes on every layer
lappend keepouts [list [expr {min($corner_x, $edge_end)}] [$die yMin] [expr {max($corner_x, $edge_end)}] $edge_y \
  [psc_metal_level [$tech findLayer $::env(MAX_ROUTING_LAYER)]]]
set unguided [psc_short_guides $touched_nets $touched_nets $keepouts]
utl::info FLW 1001 "global route by $router[expr {$failed ? { stopped on GRT-0076} : {}}]; $guided nets with guides,\
  [llength $unguided] touched nets given box guides, $::psc_patched_pins pins patched to their nets' guides:\
  [lrange $unguided 0 9]"
utl::info FLW 972 "[llength $touched_nets] nets routed again"

set stop [expr {[info exists ::env(PSC_ECO_STOP)] ? $::env(PSC_ECO_STOP) : ""}]
if {$stop != ""} {
  set handle [open ${reports}_guides.txt w]
  foreach net $touched_nets {
    set length 0
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy])}]
      lappend layers [[$guide getLayer] getName]
    }
    puts $handle "[$net getName] [llength [$net getGuides]] guides [expr {$length / double($dbu)}] um [lsort -unique $layers]"
  }
  close $handle
}
if {$stop == "global_route"} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_global_route.odb
  exit
}
# With PSC_ECO_FULL_ROUTE = 0 the detailed router takes only the touched nets, which have lost their wires; every other
# net keeps its wires. PSC_ECO_KEEP_GUIDES = 1 leaves those nets their guides from the base's global route, as the
# post-route fix does, whose routes of changed nets among the base's wires ended clean (runs/cluster_fix.rst);
# with 0 they lose them. The earlier trials of this mode ran before the notch was cut out of the box guides and
# before the pins were spread: with the guides kept, the first pass stood at 82,222 violations halfway through
# (cluster_eco_9, stopped), and with them cleared at 82,328 (cluster_eco_10) and, on fix2, at 129,090 after the
# first pass and 104,596 at 80% of the second (cluster_eco_16, stopped), in a few worker regions.
# With PSC_ECO_FULL_ROUTE = 1 every net keeps its guides and loses its wires instead, and the detailed router routes
# the whole design again (cluster_eco_17 to _23).
if {[info exists ::env(PSC_ECO_FULL_ROUTE)] && $::env(PSC_ECO_FULL_ROUTE)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1017 "$destroyed nets lose their wires for a detailed route of the whole design"
} elseif {![info exists ::env(PSC_ECO_KEEP_GUIDES)] || !$::env(PSC_ECO_KEEP_GUIDES)} {
  set keep [lsort [lmap net $touched_nets {$net getName}]]
  foreach net [$block getNets] {
    if {[lsearch -exact -sorted $keep [$net getName]] < 0} {
      $net clearGuides
    }
  }
  utl::info FLW 1021 "[llength $touched_nets] touched nets routed among the base's wires, every other net without guides"
} else {
  utl::info FLW 1022 "[llength $touched_nets] touched nets routed among the base's wires, every other net with its guides"
}

# the clock roots' rule of double spacing is lifted for the route and put back after it, as in the post-route fix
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
append_env_var route_args PSC_ECO_ROUTE_PASSES -droute_end_iter 1

# on DRT-1231 the net is written down, and the stage starts again in a new session
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc ${reports}_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $output all inst_name pin_name]} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[lsearch -exact $touched_nets $net] >= 0} {
      error $message
    }
    set handle [open $reroute_file a]
    puts $handle [$net getName]
    close $handle
    utl::warn FLW 973 "[$net getName] added to $reroute_file"
  }
  error $message
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
# nets left with violations
# The whole-design route of cluster_eco_19 and cluster_eco_20 stood at 90 violations after its fourteenth pass, 34
# of them on clknet_4_15_0_clk_fix22041, whose guides from the base run over u_tile2 on M6 (shorts with the tile
# and its VSS straps), and the router stopped with a length error in the fifteenth, at 13 and 14 threads. The route
# therefore ends after PSC_ECO_ROUTE_PASSES passes, and every signal net that the final report names loses its
# wires and gets box guides with the blocks cut out (the touched nets' guides), for a second route.
set marked {}
if {[file exists ${reports}_drc.rpt]} {
  set handle [open ${reports}_drc.rpt]
  set unfound {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    # a name is looked up as the report writes it (as the database holds it), then without backslashes
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net == "NULL"} {
      lappend unfound $name
    } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend marked $net
    }
  }
  close $handle
  if {[llength $unfound]} {
    utl::error FLW 1020 "nets of ${reports}_drc.rpt not found: [lrange [lsort -unique $unfound] 0 9]"
  }
} else {
  utl::error FLW 1018 "no report ${reports}_drc.rpt from the detailed route"
}
set marked [lsort -unique $marked]
# On box guides the second route left more than the first (98 before, 213 after, cluster_eco_23);
# PSC_ECO_MARKED_GUIDES = own keeps each net's own guides for it (a touched net's are box guides anyway), and box
# gives every marked net box guides.
set marked_guides [expr {[info exists ::env(PSC_ECO_MARKED_GUIDES)] ? $::env(PSC_ECO_MARKED_GUIDES) : "box"}]
if {$marked_guides ni {box own}} {
  utl::error FLW 1023 "PSC_ECO_MARKED_GUIDES is $marked_guides, not box or own"
}
if {[llength $marked]} {
  utl::warn FLW 1019 "[llength $marked] nets with violations after the detailed route lose their wires and are\
    routed again on $marked_guides guides: [lrange [lmap net $marked {$net getName}] 0 9]"
  psc_destroy_wires $marked
  psc_short_guides $marked [expr {$marked_guides == "box" ? $marked : {}}] $keepouts
  foreach {net rule} $rules {
    $net setNonDefaultRule NULL
  }
  detailed_route -output_drc ${reports}_drc_marked.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
if {$stop == "detailed_route"} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_detailed_route.odb
  exit
}
# nets left without wires, and nets whose wires miss a pin (flow/psc_cluster/open_pins.tcl), are routed once more
source $::env(PSC_FLOW)/psc_cluster/open_pins.tcl
set open [psc_open_pins [$block getNets]]
if {![design_is_routed -verbose] || [llength $open]} {
  utl::warn FLW 1009 "nets left unrouted after the detailed route, and [llength $open] pins that their nets' wires\
    miss: [lrange $open 0 9]; it runs once more"
  foreach name [lsort -unique [lmap pair $open {lindex $pair 0}]] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  foreach {net rule} $rules {
    $net setNonDefaultRule NULL
  }
  detailed_route -output_drc ${reports}_drc_2.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 974 "nets left unrouted after the ECO"
  }
  set open [psc_open_pins [$block getNets]]
  if {[llength $open]} {
    utl::error FLW 1010 "[llength $open] pins that their nets' wires miss after the ECO: [lrange $open 0 9]"
  }
}
utl::info FLW 1011 "every pin of every routed net is reached by its wire"

# fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
