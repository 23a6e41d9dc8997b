# cells off rails that the grid does not feed
# The core grid joins each M1/M2 follow-pin rail to the M5 straps of its net. Where a row runs along a tile's
# south or north edge, pdngen leaves no M5 via on the rail next to the tile, since the via would enter the tile's
# halo, and trims the straps at the last via below. That rail is then fed only at its ends, up to 260 um away, and
# sign-off's drop reached 59% on VSS at a clock buffer on such a rail below u_tile2 (cluster_fix_3), against 2.2%
# on the earlier build. Each rail is taken as fed where an M5 strap of its net crosses it; the stretches of a rail
# farther than PSC_RAIL_REACH_UM from every feed get a placement blockage over their row, and the cells on them are
# moved out by the detailed placer with every other cell locked.

proc psc_rail_feeds {block} {
  # per net: follow-pin rails as {y x_min x_max}, M5 straps as {x y_min y_max}
  set rails [dict create VDD {} VSS {}]
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      utl::error FLW 990 "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer == "M2" && [$box getWireShapeType] == "FOLLOWPIN"} {
          dict lappend rails $net_name [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        } elseif {$layer == "M5"} {
          dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    if {![llength [dict get $rails $net_name]] || ![llength [dict get $straps $net_name]]} {
      utl::error FLW 991 "no follow-pin rails or M5 straps found on $net_name"
    }
  }
  return [list $rails $straps]
}

# stretches {net y x_min x_max} of rails farther than reach from every feed
proc psc_unfed_stretches {block reach} {
  lassign [psc_rail_feeds $block] rails straps
  set stretches {}
  foreach net_name {VDD VSS} {
    foreach rail [dict get $rails $net_name] {
      lassign $rail y x_min x_max
      set feeds {}
      foreach strap [dict get $straps $net_name] {
        lassign $strap x y_min y_max
        if {$x >= $x_min && $x <= $x_max && $y_min <= $y && $y_max >= $y} {
          lappend feeds $x
        }
      }
      set feeds [lsort -integer -unique $feeds]
      # the gaps between feeds, and the rail's ends beyond the outer feeds
      set edges [concat [list [expr {$x_min - $reach}]] $feeds [list [expr {$x_max + $reach}]]]
      if {![llength $feeds]} {
        set edges [list [expr {$x_min - $reach}] [expr {$x_max + $reach}]]
        # a rail without any feed is unfed along its whole length
        lappend stretches [list $net_name $y $x_min $x_max]
        continue
      }
      for {set index 1} {$index < [llength $edges]} {incr index} {
        set left [expr {[lindex $edges [expr {$index - 1}]] + $reach}]
        set right [expr {[lindex $edges $index] - $reach}]
        set left [expr {max($left, $x_min)}]
        set right [expr {min($right, $x_max)}]
        if {$right > $left} {
          lappend stretches [list $net_name $y $left $right]
        }
      }
    }
  }
  return $stretches
}

# cells that draw current: everything placed but fill, taps and the tiles
proc psc_rail_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# cells whose own rails lie on an unfed stretch
proc psc_unfed_cells {block stretches} {
  set by_y [dict create]
  foreach stretch $stretches {
    lassign $stretch net_name y left right
    dict lappend by_y $y [list $left $right]
  }
  set found {}
  foreach inst [psc_rail_cells $block] {
    set box [$inst getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $by_y $y]} {
        continue
      }
      foreach span [dict get $by_y $y] {
        lassign $span left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend found $inst
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc psc_clear_unfed_rails {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(PSC_RAIL_REACH_UM) * $units)}]
  set stretches [psc_unfed_stretches $block $reach]
  set cells [psc_unfed_cells $block $stretches]
  utl::info FLW 992 "[llength $stretches] rail stretches farther than $::env(PSC_RAIL_REACH_UM) um from an M5 feed,\
    [llength $cells] cells on them: [lrange [lmap inst $cells {$inst getName}] 0 9]"
  # a blockage over each stretch's rows (the row below the rail and the row above it), between the tap cells that
  # stand in them: a tap under a blockage fails the placement check (DPL-0004, 132 taps in a trial)
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blockages 0
  foreach stretch $stretches {
    lassign $stretch net_name y left right
    foreach box $rows {
      if {([$box yMin] != $y && [$box yMax] != $y) || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set start [expr {max($left, [$box xMin])}]
      set end [expr {min($right, [$box xMax])}]
      set row_taps [expr {[dict exists $taps [$box yMin]] ? [lsort -integer -index 0 [dict get $taps [$box yMin]]] : {}}]
      foreach tap [concat $row_taps [list [list $end $end]]] {
        lassign $tap tap_left tap_right
        if {$tap_right <= $start} {
          continue
        }
        set stop [expr {min($tap_left, $end)}]
        if {$stop > $start} {
          odb::dbBlockage_create $block $start [$box yMin] $stop [$box yMax]
          incr blockages
        }
        set start [expr {max($start, $tap_right)}]
        if {$start >= $end} {
          break
        }
      }
    }
  }
  if {![llength $cells]} {
    return {}
  }
  set free [dict create]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      $inst setPlacementStatus PLACED
    }
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set left [psc_unfed_cells $block $stretches]
  if {[llength $left]} {
    utl::error FLW 993 "[llength $left] cells still on unfed rails: [lrange [lmap inst $left {$inst getName}] 0 9]"
  }
  utl::info FLW 994 "$blockages row blockages; [llength $cells] cells moved off unfed rails"
  return [lmap inst $cells {$inst getName}]
}

# cells out of the channels between tiles
# The channels carry soft blockages, which the global placer keeps free and the detailed placer ignores, so a cell
# moved by the detailed placer can land in one: the move off the unfed rails put the tree load clkload58 into the
# channel above u_tile0 in cluster_fixc (physical-check). The channels' boxes come from the floorplan record
# (PSC_BLOCKED_CHANNELS, in um); the cells that the floorplan check counts there (all but buffers, inverters and hold
# cells) are moved out by the detailed placer, with hard blockages over the channels for the call and every other
# cell locked.
proc psc_channel_cells {block boxes} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"
        || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc psc_clear_channels {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach box $::env(PSC_BLOCKED_CHANNELS) {
    lappend boxes [lmap value $box {expr {round($value * $units)}}]
  }
  if {![llength $boxes]} {
    utl::error FLW 995 "no channel boxes in PSC_BLOCKED_CHANNELS"
  }
  set cells [psc_channel_cells $block $boxes]
  utl::info FLW 996 "[llength $cells] cells in the [llength $boxes] channels between tiles:\
    [lrange [lmap inst $cells {$inst getName}] 0 9]"
  if {![llength $cells]} {
    return {}
  }
  set hard {}
  foreach box $boxes {
    lappend hard [odb::dbBlockage_create $block {*}$box]
  }
  set free [dict create]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      $inst setPlacementStatus PLACED
    }
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  set left [psc_channel_cells $block $boxes]
  if {[llength $left]} {
    utl::error FLW 997 "[llength $left] cells still in the channels: [lrange [lmap inst $left {$inst getName}] 0 9]"
  }
  utl::info FLW 998 "[llength $cells] cells moved out of the channels"
  return [lmap inst $cells {$inst getName}]
}
