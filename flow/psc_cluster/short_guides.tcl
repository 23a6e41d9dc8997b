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

# guides for short nets that a global route leaves without
# An incremental FastRoute, and CUGR over a routed database, write no guides for some short changed nets (new hold
# buffers and chained spares, within a gcell or two), and the detailed router would leave them unrouted. Each such net
# gets the guides that a full global route gives a short net: its pins' gcells widened by one gcell, on M1 to M4.
# A net whose guides miss one of its pins (the spares' tie net after the ECO took a spare from it: DRT-0222 on
# spare_tie_INVx2_ASAP7_75t_R/L, cluster_eco_3) gets the same guides in place of its own.
# Nets in the optional second list get these guides in place of their own in any case.
# Returns the names of the nets that got guides.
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

proc psc_short_guides {nets {forced {}}} {
  set block [ord::get_db_block]
  set unguided {}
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
    # a pin counts as visited where a guide on its layer or the one above holds it: the global routers start at
    # M2 and reach the cells' M1 pins through a via. (Holding guides to the pin's own layer alone took 1,291 of
    # the fix's changed nets, and 398 of the ECO's 400, off their guides, and the ECO's long result nets onto box
    # guides across u_tile5: 82,328 violations halfway through the first pass, cluster_eco_10.)
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set pin_level 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] != "NULL" && [regexp {^M(\d)$} [[$shape getTechLayer] getName] all level]} {
            set pin_level $level
            break
          }
        }
        break
      }
      if {!$found || !$pin_level} {
        continue
      }
      set covered 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[regexp {^M(\d)$} [[$guide getLayer] getName] all level] && $level >= $pin_level && $level <= $pin_level + 1
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        $net clearGuides
        lappend unguided $net
        break
      }
    }
  }
  if {![llength $unguided]} {
    return {}
  }
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    utl::error FLW 986 "no gcell grid after the global route"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [[ord::get_db] getTech]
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
          if {[$shape getTechLayer] != "NULL" && [regexp {^M(\d)$} [[$shape getTechLayer] getName] all level]} {
            set top [expr {max($top, $level)}]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[regexp {^M(\d)$} [[$shape getTechLayer] getName] all level]} {
            set top [expr {max($top, $level)}]
          }
        }
      }
    }
    for {set level 1} {$level <= $top} {incr level} {
      set via [expr {$level < $top ? $level + 1 : $level - 1}]
      set guide [odb::dbGuide_create $net [$tech findLayer M$level] [$tech findLayer M$via] \
        [odb::new_Rect $x1 $y1 $x2 $y2] 0]
      if {$level == 1} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  return [lmap net $unguided {$net getName}]
}
