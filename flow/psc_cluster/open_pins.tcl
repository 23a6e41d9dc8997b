# pins that no wire of their net reaches
# The detailed router's own connectivity check passed on cluster_fixc, where sign-off then found net11508 open: the
# net's wire ran on M4 over _4142_/B1 and had no via down to the M1 pin. Every pin of a routed net is taken as
# reached when a segment of the net's wire on the pin's layer, or a via with a layer of the pin's, overlaps the
# pin's bounding box. The test reads boxes, not shapes, so it can pass an L-shaped pin that a wire only passes by;
# breaks inside a wire are left to the router's check.

proc psc_wire_boxes {wire} {
  # {layer bottom top x_min y_min x_max y_max} for every segment and via of a wire; a segment has bottom = top
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set name [[$box getTechLayer] getName]
        set layers [list $name $name]
      }
      lappend boxes [concat $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $boxes
}

# {layer x_min y_min x_max y_max} of a pin: an instance pin's bounding box on each layer of its master pin, or a
# port's own boxes
proc psc_pin_boxes {term} {
  set boxes {}
  if {[string match *dbITerm* $term]} {
    set rect [$term getBBox]
    set layers {}
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  } else {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# nets among those given that have a wire and a pin that the wire does not reach, as {net pin} pairs
proc psc_open_pins {nets} {
  set open {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire_boxes [psc_wire_boxes $wire]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set reached 0
      foreach pin [psc_pin_boxes $term] {
        lassign $pin layer x0 y0 x1 y1
        foreach box $wire_boxes {
          lassign $box bottom top a0 b0 a1 b1
          if {($bottom == $layer || $top == $layer) && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        if {[string match *dbITerm* $term]} {
          set name [[$term getInst] getName]/[[$term getMTerm] getName]
        } else {
          set name [$term getName]
        }
        lappend open [list [$net getName] $name]
      }
    }
  }
  return $open
}
