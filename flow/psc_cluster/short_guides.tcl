# routing helpers for the post-route fix and the late change: nets made changed for FastRoute's incremental mode,
# and guides for short nets that a global route leaves without

# Each net loses its wires and has one pin connected again, inside global_route -start_incremental and
# -end_incremental, so that the incremental router takes it as changed.
proc psc_reconnect_nets {nets} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # odb refuses to connect a pin of a dont_touch cell (the spares and their ties)
    set iterms [lmap iterm [$net getITerms] {expr {[[$iterm getInst] isDoNotTouch] ? [continue] : $iterm}}]
    if {[llength $iterms]} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    } elseif {[llength [$net getBTerms]]} {
      set bterm [lindex [$net getBTerms] 0]
      $bterm disconnect
      $bterm connect $net
    }
  }
}

# guides for changed nets that a global route leaves without
# An incremental FastRoute, and CUGR over a routed database, write no guides for some changed nets (new hold
# buffers and chained spares, within a gcell or two), and the detailed router would leave them unrouted. Each such net
# gets the guides that a full global route gives a short net: its pins' bounding box widened by one gcell, on M1 to
# M4 (to M7 for a long net). A net with guides that miss one of its pins keeps them and gets a patch from that pin to
# its nearest guide. Nets in the optional second list get the box guides in place of their own in any case, and
# the optional keep-outs (psc_block_keepouts) are cut out of the box guides.
# Returns the names of the nets that got box guides; ::psc_patched_pins counts the patches.
proc psc_snap {lines value direction} {
  set best [expr {$direction < 0 ? [lindex $lines 0] : [lindex $lines end]}]
  foreach line $lines {
    if {$direction < 0 && $line <= $value} {
      set best $line
    } elseif {$direction > 0 && $line >= $value} {
      return $line
    }
  }
  return $best
}

# rectangles {x1 y1 x2 y2} of a box less a keep-out
proc psc_subtract {box keepout} {
  lassign $box x1 y1 x2 y2
  lassign $keepout k1 l1 k2 l2
  if {$k1 >= $x2 || $k2 <= $x1 || $l1 >= $y2 || $l2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$k1 > $x1} {
    lappend pieces [list $x1 $y1 $k1 $y2]
  }
  if {$k2 < $x2} {
    lappend pieces [list $k2 $y1 $x2 $y2]
  }
  set m1 [expr {max($x1, $k1)}]
  set m2 [expr {min($x2, $k2)}]
  if {$l1 > $y1} {
    lappend pieces [list $m1 $y1 $m2 $l1]
  }
  if {$l2 < $y2} {
    lappend pieces [list $m1 $l2 $m2 $y2]
  }
  return $pieces
}

# guides of a box from x1 y1 to x2 y2 on M1 up to M<top>. Keep-outs {x1 y1 x2 y2 level} are cut out of the box on
# M1 up to their level: a box over a tile on the layers that the tile blocks let the detailed router draw wires
# through it (shorts with u_tile2 and u_tile3 in cluster_fixc's second start).
# A keep-out of seven fields {x1 y1 x2 y2 level block margin} is a block's whole outline, less the margin only for a
# net with a pin on that block (psc_block_keepouts with per_net set).
proc psc_box_guides {net x1 y1 x2 y2 top {keepouts {}}} {
  set tech [[ord::get_db] getTech]
  set own {}
  foreach iterm [$net getITerms] {
    lappend own [[$iterm getInst] getName]
  }
  set boxes {}
  foreach keepout $keepouts {
    if {[llength $keepout] == 7} {
      lassign $keepout k1 l1 k2 l2 level inst_name margin
      if {[lsearch -exact $own $inst_name] >= 0} {
        set keepout [list [expr {$k1 + $margin}] [expr {$l1 + $margin}] [expr {$k2 - $margin}] [expr {$l2 - $margin}] $level]
      } else {
        # the block's outline widened by ::psc_block_clearance (database units, 0 unless set) for a net without a
        # pin on it, so that its wires keep off the block's edge
        set clear [expr {[info exists ::psc_block_clearance] ? $::psc_block_clearance : 0}]
        set keepout [list [expr {$k1 - $clear}] [expr {$l1 - $clear}] [expr {$k2 + $clear}] [expr {$l2 + $clear}] $level]
      }
    }
    lappend boxes $keepout
  }
  for {set level 1} {$level <= $top} {incr level} {
    set via [expr {$level < $top ? $level + 1 : $level - 1}]
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach keepout $boxes {
      if {[lindex $keepout 4] >= $level} {
        set pieces [concat {*}[lmap piece $pieces {psc_subtract $piece [lrange $keepout 0 3]}]]
      }
    }
    foreach piece $pieces {
      set guide [odb::dbGuide_create $net [$tech findLayer M$level] [$tech findLayer M$via] \
        [odb::new_Rect {*}$piece] 0]
      if {$level == 1} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
}

# keep-outs of the blocks (tiles and SRAMs): each block's outline less a margin that leaves its edge pins inside
# the guides, up to the highest metal level of its obstructions, or of its supply pins with supply set: the tile's M6
# straps are pins, not obstructions, and a clock net on box guides over u_tile2 on M6 kept 34 of the 144 violations
# of the ECO's second route (cluster_eco_21, clknet_4_15_0_clk_fix22041 against the tile's VSS straps). With per_net set, the margin is left only to nets
# with a pin on the block: in the ECO's whole-design route (cluster_eco_17) result nets without a pin on u_tile5 ran
# in its margin along the spine, and 330 of the 621 violations after the twelfth pass were shorts with the tile there.
proc psc_block_keepouts {margin {per_net 0} {supply 0}} {
  set keepouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set level 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] != "NULL"} {
        set level [expr {max($level, [psc_metal_level [$box getTechLayer]])}]
      }
    }
    if {$supply} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] != "NULL"} {
              set level [expr {max($level, [psc_metal_level [$box getTechLayer]])}]
            }
          }
        }
      }
    }
    if {!$level} {
      continue
    }
    set box [$inst getBBox]
    if {$per_net} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level [$inst getName] $margin]
      continue
    }
    lappend keepouts [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}] $level]
  }
  return $keepouts
}

proc psc_metal_level {layer} {
  return [expr {[regexp {^M(\d)$} [$layer getName] all level] ? $level : 0}]
}

proc psc_short_guides {nets {forced {}} {keepouts {}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    utl::error FLW 986 "no gcell grid after the global route"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set unguided {}
  set patched 0
  foreach net $nets {
    if {[llength [concat [$net getITerms] [$net getBTerms]]] < 2} {
      continue
    }
    if {[lsearch -exact $forced $net] >= 0} {
      $net clearGuides
      lappend unguided $net
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      lappend unguided $net
      continue
    }
    # A pin counts as visited where a guide on its layer or the one above holds it: the global routers start at
    # M2 and reach the cells' M1 pins through a via. A pin that no guide holds (a cell moved off the net's old
    # guides) gets a patch from its gcell to the nearest guide, and the net keeps its guides: replacing them by one
    # box took long nets that cross a tile off their M7 route and onto M1 to M6 across the tile (464 violations,
    # shorts with u_tile2 and u_tile3, after six passes of cluster_fixc's second start).
    set boxes [lmap guide $guides {list [$guide getBox] [psc_metal_level [$guide getLayer]]}]
    # cell pins and ports (a moved port keeps the old guides of its net)
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$found && [$shape getTechLayer] != "NULL" && [psc_metal_level [$shape getTechLayer]]} {
            lappend pins [list $x $y [psc_metal_level [$shape getTechLayer]]]
            break
          }
        }
        break
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[psc_metal_level [$shape getTechLayer]]} {
            lappend pins [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] \
              [psc_metal_level [$shape getTechLayer]]]
            break
          }
        }
        break
      }
    }
    foreach pin $pins {
      lassign $pin x y pin_level
      set covered 0
      set nearest {}
      set best -1
      foreach entry $boxes {
        lassign $entry box level
        if {$level >= $pin_level - 1 && $level <= $pin_level + 1
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set covered 1
          break
        }
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest [list $near_x $near_y $level]
        }
      }
      if {$covered} {
        continue
      }
      lassign $nearest near_x near_y level
      set x1 [psc_snap $grid_x [expr {min($x, $near_x) - 570}] -1]
      set y1 [psc_snap $grid_y [expr {min($y, $near_y) - 570}] -1]
      set x2 [psc_snap $grid_x [expr {max($x, $near_x) + 570}] 1]
      set y2 [psc_snap $grid_y [expr {max($y, $near_y) + 570}] 1]
      psc_box_guides $net $x1 $y1 $x2 $y2 [expr {max(3, $pin_level + 1, $level)}]
      incr patched
    }
  }
  set ::psc_patched_pins $patched
  if {![llength $unguided]} {
    return {}
  }
  foreach net $unguided {
    set box [$net getTermBBox]
    set x1 [psc_snap $grid_x [expr {[$box xMin] - 570}] -1]
    set y1 [psc_snap $grid_y [expr {[$box yMin] - 570}] -1]
    set x2 [psc_snap $grid_x [expr {[$box xMax] + 570}] 1]
    set y2 [psc_snap $grid_y [expr {[$box yMax] + 570}] 1]
    # M1 to M4, and up to the highest pin layer of the net (a port or a tile pin); a net longer than
    # PSC_GUIDE_LONG_UM may cross a tile, which blocks M1 to M6, so its box reaches M7
    set top 4
    if {max([$box dx], [$box dy]) > $::env(PSC_GUIDE_LONG_UM) * [$block getDbUnitsPerMicron]} {
      set top 7
    }
    foreach iterm [$net getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] != "NULL"} {
            set top [expr {max($top, [psc_metal_level [$shape getTechLayer]])}]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set top [expr {max($top, [psc_metal_level [$shape getTechLayer]])}]
        }
      }
    }
    psc_box_guides $net $x1 $y1 $x2 $y2 $top $keepouts
  }
  return [lmap net $unguided {$net getName}]
}

# the notch {x1 y1 x2 y2}, outside the die, between the outline's inner corner and the corner of the die's box that
# the outline lacks
proc psc_notch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
  }
  set inner [lmap point $outline {
    lassign $point x y
    if {$x in [list [$die xMin] [$die xMax]] || $y in [list [$die yMin] [$die yMax]]} continue
    set point
  }]
  set missing [lmap corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]] {
    if {$corner in $outline} continue
    set corner
  }]
  if {[llength [lsort -unique $inner]] != 1 || [llength $missing] != 1} {
    utl::error FLW 1039 "expected a die outline with one notch, found inner corners {$inner}"
  }
  lassign [lindex $inner 0] inner_x inner_y
  lassign [lindex $missing 0] corner_x corner_y
  return [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
    [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
}

# signal and clock nets that a route report names, each once
proc psc_report_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net == "NULL"} {
      utl::error FLW 1037 "net $name of $report not found"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  close $handle
  return [lsort -unique $nets]
}
