# clock nets over the slew target
# repair_design leaves clock nets alone. In cluster_fix_3 one tree net (clknet_4_15_0_clk) ran 175 um from its
# driver below u_tile2 across the tile to a buffer in the channel above it, and sign-off read 0.480 ns of slew at
# that buffer's input. Each clock net with sinks over the target gets one buffer for those sinks, halfway between
# the driver and their centre, or, where that point lies on a tile, just outside the tile's nearest edge, so that
# the wire is cut in two. Returns the names of the new buffers.
proc psc_clock_slew {limit_ps buffer_cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [$inst getBBox]
    }
  }
  set sinks [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if {![string is double -strict $slew]} {
        utl::error FLW 987 "no slew at $pin_name"
      }
      if {$slew > $limit_ps} {
        dict lappend sinks [$net getName] $iterm
        utl::info FLW 988 "clock pin $pin_name on [$net getName]: [format %.1f $slew] ps"
      }
    }
  }
  set added {}
  set index 0
  dict for {net_name iterms} $sinks {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      utl::error FLW 1003 "clock net $net_name has no cell driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {($x / [llength $iterms] + $driver_x) / 2}]
    set y [expr {($y / [llength $iterms] + $driver_y) / 2}]
    foreach box $tiles {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set gap $units
        set moves [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
    set pin_names [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set name clock_fix_$index
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pin_names \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${net_name}_fix
    lappend added $name
    incr index
  }
  utl::info FLW 989 "[llength $added] clock buffers added for [dict size $sinks] nets over $limit_ps ps"
  return $added
}
