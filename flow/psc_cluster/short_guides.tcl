# guides for short nets that a global route leaves without
# An incremental FastRoute, and CUGR over a routed database, write no guides for some short changed nets (new hold
# buffers and chained spares, within a gcell or two), and the detailed router would leave them unrouted. Each such net
# gets the guides that a full global route gives a short net: its pins' gcells widened by one gcell, on M1 to M4.
# A net whose guides miss one of its pins on the pin's layer (the spares' tie net after the ECO took a spare from it: DRT-0222 on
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
    # a pin counts as visited where a guide on its own layer holds it, as the detailed router wants
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set pin_layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] != "NULL"} {
            set pin_layer [[$shape getTechLayer] getName]
            break
          }
        }
        break
      }
      if {!$found || $pin_layer == ""} {
        continue
      }
      set covered 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] == $pin_layer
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
    # M1 to M4, and up to the highest pin layer of the net (a port or a tile pin)
    set top 4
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
