# Clock trunk to the tiles, built after the top's tree (PSC_CLOCK_TRUNK = 1).
#
# pre_cts.tcl takes the eight tile clock pins off the clock net, so that the tree builder clocks the top's registers
# alone. This script then feeds the tiles from the clock port by a trunk of its own: a root buffer beside the port
# and a chain of large buffers up and down the spine, where every tile's clock pin lies, one buffer each
# PSC_TRUNK_HOP_UM. Each tile pin hangs on the chain net that passes it. The trunk starts at the port itself, so that
# the far tiles are not reached through the top's tree and its lift (runs/cluster_clock.rst: the tree's chains took
# about 0.52 ps a um and the root was lifted by 200 ps to meet them). clock_balance.tcl then lifts the top's tree if
# the far tiles still come late, and pads the near tiles.
#
# Every buffer and net is named psc_trunk_*, and logged (FLW 980 to 983).

set ::psc_trunk_cell [expr {[info exists ::env(PSC_TRUNK_CELL)] ? $::env(PSC_TRUNK_CELL) : "BUFx24_ASAP7_75t_L"}]
set ::psc_trunk_hop_um [expr {[info exists ::env(PSC_TRUNK_HOP_UM)] ? $::env(PSC_TRUNK_HOP_UM) : 120.0}]

proc psc_trunk_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster $::psc_trunk_cell]
  if {$master == "NULL"} {
    utl::error FLW 980 "no master $::psc_trunk_cell for the clock trunk"
  }
  set inst [odb::dbInst_create $::block $master $name]
  # the buffer's middle at (x, y); detailed placement legalizes it
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $out
  return $out
}

proc psc_trunk_build {} {
  set port [$::block findBTerm $::psc_cb_port]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]

  # the tile pins that pre_cts.tcl took off
  set taps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] != "psc_tile"} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] != "NULL"} {
      utl::error FLW 981 "[$inst getName]/clk is on [[$iterm getNet] getName]; the trunk wants the tile pins free"
    }
    lappend taps [list $iterm {*}[psc_cb_xy $iterm]]
  }
  if {[llength $taps] != 8} {
    utl::error FLW 981 "the trunk found [llength $taps] free tile clock pins, not 8"
  }
  # the spine: the middle of the tile pins' x
  set xs [lmap tap $taps {lindex $tap 1}]
  set sx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]

  set serial 0
  set root_net [psc_trunk_buffer psc_trunk_$serial $sx $py $port_net]
  utl::info FLW 982 [format "trunk root psc_trunk_0 at (%.1f, %.1f) um, port at (%.1f, %.1f)" $sx $py $px $py]
  foreach direction {1 -1} {
    set net $root_net
    set here $py
    # a pin level with the port goes north
    set side [lmap tap $taps {
      if {$direction > 0 ? [lindex $tap 2] < $py : [lindex $tap 2] >= $py} continue
      set tap
    }]
    foreach tap [lsort -real -index 2 [lmap tap $side {lreplace $tap 2 2 [expr {abs([lindex $tap 2] - $py)}]}]] {
      lassign $tap iterm tx distance
      while {$distance - abs($here - $py) > $::psc_trunk_hop_um} {
        incr serial
        set here [expr {$here + $direction * $::psc_trunk_hop_um}]
        set net [psc_trunk_buffer psc_trunk_$serial $sx $here $net]
      }
      $iterm connect $net
      utl::info FLW 983 [format "%s on %s, %.1f um from the port along the spine" \
        [psc_cb_iterm_pin $iterm] [$net getName] $distance]
    }
  }
  utl::info FLW 982 "trunk of [expr {$serial + 1}] buffers ($::psc_trunk_cell, one each $::psc_trunk_hop_um um)"
}
