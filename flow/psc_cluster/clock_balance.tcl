# Balances the cluster's clock tree after the tree builder, at the slow corner.
#
# The tree builder balances its sinks as plain pins (CTS_ARGS -no_insertion_delay), so a clock gate and the
# registers behind it come a gate and a subtree later than the ungated registers, and a tile's registers come its
# own insertion later than its clock pin. This hook moves every clock gate and every tile clock pin of clk_core to
# a tree net early enough for its registers to meet the ungated registers' mean arrival:
#
#   1. The ungated registers' mean arrival M, and for each clock gate and tile the latency D from its clock pin to
#      its registers (the mean over the gate's registers, or the tile's insertion from the clock-tree-path arcs of
#      its Liberty view). Its pin is wanted at M + lift - D.
#   2. The lift is the delay that the farthest sink needs beyond what the tree's own nets offer. The root buffer of
#      the tree gets a chain of buffers worth that delay, so that every ungated register moves by it as well.
#   3. Each late sink goes on the latest tree net from which a buffer chain (one buffer per 80 um of distance,
#      estimated at 25 ps a buffer and 0.45 ps a um) still reaches it in time, or else on the earliest. The chain
#      starts at the net's nearest point and is placed along the way, and legalized by detailed placement. The port
#      net is never chosen: it keeps the root's buffers alone.
#   4. A sink that comes more than the tolerance early gets small buffers in front of its pin, up to eight.
#   5. A leaf net whose registers come early on average gets a buffer in front of them, up to five.
#   6. With the trunk, a tile whose registers still come early against the mean of all the top's registers is padded
#      again (FLW 978, 979).
#
# Every move is logged (FLW 960 to 965, 974, 978, 979); FLW 966 gives the means before and after.
#
# With PSC_CLOCK_TRUNK = 1 the tiles hang on a trunk of their own from the clock port (clock_trunk.tcl), built here
# first. They are then never moved: a far tile that comes late lifts the top's tree instead (step 2), a near one is
# padded (step 4, up to PSC_CLOCK_PAD_ROUNDS), and no clock gate goes on a trunk net.

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::psc_cb_port clk
set ::psc_cb_chain_cell BUFx12f_ASAP7_75t_L
set ::psc_cb_pad_cell BUFx2_ASAP7_75t_L
set ::psc_cb_leaf_cell BUFx4f_ASAP7_75t_L
set ::psc_cb_buffer_ps [expr {[info exists ::env(PSC_CLOCK_BUFFER_PS)] ? $::env(PSC_CLOCK_BUFFER_PS) : 25.0}]
set ::psc_cb_wire_ps_per_um 0.45
set ::psc_cb_hop_um 80.0
set ::psc_cb_tolerance_ps 12.0
set ::psc_cb_max_lift_ps [expr {[info exists ::env(PSC_CLOCK_MAX_LIFT_PS)] ? $::env(PSC_CLOCK_MAX_LIFT_PS) : 200.0}]
set ::psc_cb_trunk [expr {[info exists ::env(PSC_CLOCK_TRUNK)] && $::env(PSC_CLOCK_TRUNK)}]
set ::psc_cb_point_arrival [expr {[info exists ::env(PSC_CLOCK_POINT_ARRIVAL)] && $::env(PSC_CLOCK_POINT_ARRIVAL)}]
set ::psc_cb_pad_rounds [expr {[info exists ::env(PSC_CLOCK_PAD_ROUNDS)] ? $::env(PSC_CLOCK_PAD_ROUNDS) : 8}]
set ::psc_cb_tile_tolerance_ps [expr {[info exists ::env(PSC_CLOCK_TILE_TOLERANCE_PS)] ? $::env(PSC_CLOCK_TILE_TOLERANCE_PS) : 10.0}]

proc psc_cb_is_trunk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match psc_trunk_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc psc_cb_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 967 "no clock arrival at $pin_name"
  }
  return $value
}

proc psc_cb_iterm_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc psc_cb_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc psc_cb_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc psc_cb_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# the tree: every net reached from the clock port through buffers, with the arrival at its driver's output
proc psc_cb_tree {} {
  set port_net [[$::block findBTerm $::psc_cb_port] getNet]
  # the lift buffers stand at the root buffer, so a chain from them starts there
  set port_arrival 0.0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_arrival [psc_cb_arrival [psc_cb_iterm_pin $iterm]]
    }
  }
  set port_arrival 0.0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_arrival [psc_cb_arrival [psc_cb_iterm_pin $iterm]]
    }
  }
  set nets [list [list $port_net $port_arrival]]
  set queue [list $port_net]
  set gates {}
  set tiles {}
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[psc_cb_is_buffer $inst]} {
        set out [psc_cb_out $inst]
        if {$out != "NULL" && [$out getNet] != "NULL"} {
          lappend nets [list [$out getNet] [psc_cb_arrival [psc_cb_iterm_pin $out]]]
          lappend queue [$out getNet]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend gates $iterm
      } elseif {$master == "psc_tile"} {
        lappend tiles $iterm
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $gates $tiles $registers]
}

# register clock pins behind a clock gate, through buffers and further gates
proc psc_cb_below {gate} {
  set arrivals {}
  set queue [list [[[$gate getInst] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net == "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      if {[psc_cb_is_buffer $inst]} {
        lappend queue [[psc_cb_out $inst] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && $term == "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$term == "CLK" || $term == "clk"} {
        lappend arrivals [psc_cb_arrival [psc_cb_iterm_pin $iterm]]
      }
    }
  }
  return $arrivals
}

proc psc_cb_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the tile's insertion: mean of the rising clock-tree-path arcs of its Liberty view
proc psc_cb_tile_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 968 "no $kind arc in $lib"
    }
    lappend values $value
  }
  return [psc_cb_mean $values]
}

# points of a net: its driver and loads. With PSC_CLOCK_POINT_ARRIVAL = 1 each point carries the clock's arrival at
# that pin, so that a chain counts from where it leaves the net, not from the net's driver.
proc psc_cb_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$::psc_cb_point_arrival} {
      lappend points [list {*}[psc_cb_xy $iterm] [psc_cb_arrival [psc_cb_iterm_pin $iterm]]]
    } else {
      lappend points [psc_cb_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return $points
}

proc psc_cb_nearest {points x y} {
  set best {}
  foreach point $points {
    lassign $point px py at
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py $at]
    }
  }
  return $best
}

proc psc_cb_estimate {distance} {
  set hops [expr {max(1, int(ceil($distance / $::psc_cb_hop_um)))}]
  return [expr {$hops * $::psc_cb_buffer_ps + $::psc_cb_wire_ps_per_um * $distance}]
}

# best hang point for a sink wanted at `want`: the latest net that still reaches it in time, else the earliest
proc psc_cb_choose {nets x y want} {
  set fit {}
  set early {}
  foreach entry $nets {
    lassign $entry net arrival points
    # the port net keeps the root alone: its driver is the port's modelled driving cell
    if {[llength [$net getBTerms]]} continue
    # the trunk's nets feed the tiles alone
    if {[psc_cb_is_trunk $net]} continue
    lassign [psc_cb_nearest $points $x $y] distance px py at
    if {$at != {} && $at > $arrival} {
      set arrival $at
    }
    set reach [expr {$arrival + [psc_cb_estimate $distance]}]
    set candidate [list $net $reach $distance $px $py]
    if {$reach <= $want && ($fit == {} || $reach > [lindex $fit 1])} {
      set fit $candidate
    }
    if {$early == {} || $reach < [lindex $early 1]} {
      set early $candidate
    }
  }
  return [expr {$fit != {} ? $fit : $early}]
}

set ::psc_cb_serial 0
# one buffer between `net` and the load iterm, at (x, y); returns the buffer's input iterm. insert_buffer appends a
# number to the names that it is given, so the buffer is found as the new driver of the load.
proc psc_cb_buffer {net load cell x y} {
  incr ::psc_cb_serial
  set name psc_clkbal_$::psc_cb_serial
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins [psc_cb_iterm_pin $load]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set new_net [$load getNet]
  if {$new_net == "NULL" || $new_net == $net} {
    utl::error FLW 971 "no buffer was put in front of [psc_cb_iterm_pin $load]"
  }
  # insert_buffer makes a signal net; the net is marked a clock net, as the trunk's and the leaf buffers' are
  $new_net setSigType CLOCK
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] != $net} {
        utl::error FLW 972 "the buffer in front of [psc_cb_iterm_pin $load] is not on [$net getName]"
      }
      return $input
    }
  }
  utl::error FLW 973 "no driver on [$new_net getName]"
}

# chain of buffers from (px, py) to a sink that already hangs on `net`. The parasitics must be estimated again after
# the sinks are moved and before the first buffer goes in (else EST-0104), so moving and buffering are two steps.
proc psc_cb_chain {sink net px py} {
  lassign [psc_cb_xy $sink] sx sy
  set distance [expr {abs($px - $sx) + abs($py - $sy)}]
  set hops [expr {max(1, int(ceil($distance / $::psc_cb_hop_um)))}]
  set load $sink
  # buffers from the sink back towards the net, first along y at the sink's x, then along x. The last one stands at
  # the net's nearest point, so that the tree net carries one buffer input and no long wire.
  for {set k 0} {$k < $hops} {incr k} {
    set along [expr {($k + 1) * $distance / double($hops)}]
    set dy [expr {abs($py - $sy)}]
    if {$along <= $dy} {
      set bx $sx
      set by [expr {$sy + ($py > $sy ? $along : -$along)}]
    } else {
      set by $py
      set bx [expr {$sx + ($px > $sx ? 1 : -1) * ($along - $dy)}]
    }
    set load [psc_cb_buffer $net $load $::psc_cb_chain_cell $bx $by]
  }
  return $hops
}

# every net that drives register clock pins, in the whole tree, with those pins
proc psc_cb_leaves {} {
  set leaves {}
  set queue [list [[$::block findBTerm $::psc_cb_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net == "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      if {[psc_cb_is_buffer $inst]} {
        lappend queue [[psc_cb_out $inst] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && $term == "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$term == "CLK"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins]} {
      lappend leaves [list $net $pins]
    }
  }
  return $leaves
}

# a buffer between a net and some of its loads, by odb. The edits of a round are seen by the timer once the
# parasitics are estimated again.
proc psc_cb_split {net pins x y} {
  incr ::psc_cb_serial
  set name psc_clkbal_$::psc_cb_serial
  set master [[ord::get_db] findMaster $::psc_cb_leaf_cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $out
  }
}

proc psc_cb_group_means {} {
  lassign [psc_cb_tree] nets gates tiles registers
  set ungated [lmap iterm $registers {psc_cb_arrival [psc_cb_iterm_pin $iterm]}]
  set gated {}
  foreach gate $gates {
    lappend gated {*}[psc_cb_below $gate]
  }
  set tile_regs [lmap tile $tiles {expr {[psc_cb_arrival [psc_cb_iterm_pin $tile]] + $::psc_cb_tile_ps}}]
  return [list [psc_cb_mean $ungated] [llength $ungated] [psc_cb_mean $gated] [llength $gated] \
    [tcl::mathfunc::min {*}$tile_regs] [tcl::mathfunc::max {*}$tile_regs]]
}

# the balance's and the trunk's buffers, marked dont_touch (1) or free (0). The setup repair after the tree took
# most of them out or swapped them as data buffers (base built with the parent of this change: 65 of 173 pads and
# 14 of about 55 chain buffers left in 4_1_cts.odb), so they are marked once every edit is made. A marked cell's
# pins cannot be connected (ODB-0369), so an edit lifts the mark first.
proc psc_cb_protect {mark} {
  foreach inst [$::block getInsts] {
    if {[regexp {^psc_(clkbal|trunk)_} [$inst getName]]} {
      $inst setDoNotTouch $mark
    }
  }
}

proc psc_cb_main {} {
  set ::psc_cb_tile_ps [psc_cb_tile_insertion $::env(PSC_TILE_SLOW_LIB)]
  if {$::psc_cb_trunk} {
    source [file join $::env(PSC_FLOW) psc_cluster clock_trunk.tcl]
    psc_trunk_build
    estimate_parasitics -placement
  }
  set before [psc_cb_group_means]

  # 1. sinks and what each needs
  lassign [psc_cb_tree] nets gates tiles registers
  if {![llength $registers] || ![llength $tiles]} {
    utl::error FLW 969 "the tree from $::psc_cb_port reaches [llength $registers] ungated registers and [llength $tiles] tiles"
  }
  set mean_ungated [psc_cb_mean [lmap iterm $registers {psc_cb_arrival [psc_cb_iterm_pin $iterm]}]]
  set sinks {}
  foreach gate $gates {
    set below [psc_cb_below $gate]
    if {![llength $below]} continue
    set here [psc_cb_arrival [psc_cb_iterm_pin $gate]]
    lappend sinks [list $gate [expr {[psc_cb_mean $below] - $here}]]
  }
  foreach tile $tiles {
    lappend sinks [list $tile $::psc_cb_tile_ps]
  }
  set ::psc_cb_tiles $tiles
  set tree {}
  foreach entry $nets {
    lassign $entry net arrival
    lappend tree [list $net $arrival [psc_cb_points $net]]
  }
  set port_net [[$::block findBTerm $::psc_cb_port] getNet]
  # the lift buffers stand at the root buffer, so a chain from them starts there
  set port_arrival 0.0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_arrival [psc_cb_arrival [psc_cb_iterm_pin $iterm]]
    }
  }

  set root_iterm {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match psc_trunk_* [[$iterm getInst] getName]]} {
      set root_iterm $iterm
    }
  }
  if {$root_iterm == {}} {
    utl::error FLW 970 "the clock port drives no tree"
  }

  # 2. the lift: what the sinks that no tree net reaches in time need from the port net itself
  set lift 0.0
  foreach sink $sinks {
    lassign $sink iterm latency
    lassign [psc_cb_xy $iterm] x y
    set want [expr {$mean_ungated - $latency}]
    # a tile on the trunk comes when the trunk brings it; the top's tree waits for the latest
    if {$::psc_cb_trunk && $iterm in $::psc_cb_tiles} {
      set lift [expr {max($lift, [psc_cb_arrival [psc_cb_iterm_pin $iterm]] - $want)}]
      continue
    }
    # a lift moves every tree net below the root as much as the wanted arrival, so only the port net gains by it
    set choice [psc_cb_choose $tree $x $y $want]
    if {[lindex $choice 1] > $want} {
      lassign [psc_cb_nearest [list [psc_cb_xy $root_iterm]] $x $y] distance
      set port_reach [expr {$port_arrival + $::psc_cb_buffer_ps + [psc_cb_estimate $distance]}]
      set lift [expr {max($lift, $port_reach - $want)}]
    }
  }
  set lift [expr {min($lift, $::psc_cb_max_lift_ps)}]
  set root_load {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match psc_trunk_* [[$iterm getInst] getName]]} {
      lappend root_load $iterm
    }
  }
  if {[llength $root_load] != 1 || ![psc_cb_is_buffer [[lindex $root_load 0] getInst]]} {
    utl::error FLW 970 "the clock port should drive the tree's root buffer alone"
  }
  set root_input [psc_cb_iterm_pin [lindex $root_load 0]]
  set root_pin [lindex $root_load 0]
  set root_start [psc_cb_arrival $root_input]
  lassign [psc_cb_xy [lindex $root_load 0]] rx ry
  set chain 0
  while {[psc_cb_arrival $root_input] - $root_start < $lift - $::psc_cb_tolerance_ps / 2 && $chain < 20} {
    set root_pin [psc_cb_buffer $port_net $root_pin $::psc_cb_chain_cell $rx $ry]
    incr chain
    estimate_parasitics -placement
  }
  set lifted [expr {[psc_cb_arrival $root_input] - $root_start}]
  utl::info FLW 960 [format "ungated mean %.1f ps, lift wanted %.1f ps, %d buffers ahead of the root give %.1f ps" \
    $mean_ungated $lift $chain $lifted]

  # 3. every sink on its tree net; the tree is read again, since the lift moved every net below the root
  lassign [psc_cb_tree] nets
  set tree {}
  foreach entry $nets {
    lassign $entry net arrival
    lappend tree [list $net $arrival [psc_cb_points $net]]
  }
  set target [expr {$mean_ungated + $lifted}]
  set moves {}
  foreach sink [lsort -real -decreasing -index 1 $sinks] {
    lassign $sink iterm latency
    set pin [psc_cb_iterm_pin $iterm]
    set want [expr {$target - $latency}]
    set now [psc_cb_arrival $pin]
    if {$::psc_cb_trunk && $iterm in $::psc_cb_tiles} {
      utl::info FLW 961 [format "%s on the trunk at %.1f ps (wanted %.1f)" $pin $now $want]
      continue
    }
    # only late sinks move; early ones are padded in step 4
    if {$now <= $want + $::psc_cb_tolerance_ps} {
      utl::info FLW 961 [format "%s left at %.1f ps (wanted %.1f)" $pin $now $want]
      continue
    }
    lassign [psc_cb_xy $iterm] x y
    lassign [psc_cb_choose $tree $x $y $want] net reach distance px py
    lappend moves [list $iterm $net $px $py $now $reach $want $distance]
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move iterm net px py now reach want distance
    set hops [psc_cb_chain $iterm $net $px $py]
    utl::info FLW 962 [format "%s from %.1f ps to %s (%d buffers over %.0f um, about %.1f ps; wanted %.1f)" \
      [psc_cb_iterm_pin $iterm] $now [$net getName] $hops $distance $reach $want]
  }
  estimate_parasitics -placement

  # 4. padding for sinks that came early. The moves load the tree's nets, so the target is the ungated registers'
  #    mean as it now is.
  lassign [psc_cb_tree] nets gates tiles registers
  set target [psc_cb_mean [lmap iterm $registers {psc_cb_arrival [psc_cb_iterm_pin $iterm]}]]
  utl::info FLW 965 [format "target after the moves %.1f ps" $target]
  for {set round 1} {$round <= $::psc_cb_pad_rounds} {incr round} {
    set padded 0
    foreach sink $sinks {
      lassign $sink iterm latency
      set pin [psc_cb_iterm_pin $iterm]
      set want [expr {$target - $latency}]
      set now [psc_cb_arrival $pin]
      if {$now < $want - $::psc_cb_tolerance_ps} {
        lassign [psc_cb_xy $iterm] x y
        psc_cb_buffer [$iterm getNet] $iterm $::psc_cb_pad_cell $x $y
        incr padded
      }
    }
    utl::info FLW 963 "round $round: $padded sinks padded"
    if {!$padded} break
    estimate_parasitics -placement
  }
  foreach sink $sinks {
    lassign $sink iterm latency
    set pin [psc_cb_iterm_pin $iterm]
    set want [expr {$target - $latency}]
    set now [psc_cb_arrival $pin]
    if {abs($now - $want) > $::psc_cb_tolerance_ps} {
      utl::warn FLW 964 [format "%s at %.1f ps, wanted %.1f" $pin $now $want]
    }
  }

  # 5. leaf nets whose registers come early on average, such as the ungated registers under a clock gate that
  #    also gates further gates, get a buffer in front of those registers, up to five
  foreach round {1 2 3 4 5} {
    set padded 0
    foreach leaf [psc_cb_leaves] {
      lassign $leaf net pins
      set mean [psc_cb_mean [lmap iterm $pins {psc_cb_arrival [psc_cb_iterm_pin $iterm]}]]
      if {$mean < $target - $::psc_cb_tolerance_ps} {
        set xs [lmap iterm $pins {lindex [psc_cb_xy $iterm] 0}]
        set ys [lmap iterm $pins {lindex [psc_cb_xy $iterm] 1}]
        psc_cb_split $net $pins [psc_cb_mean $xs] [psc_cb_mean $ys]
        incr padded
      }
    }
    utl::info FLW 974 "leaf round $round: $padded leaf nets padded"
    if {!$padded} break
    estimate_parasitics -placement
  }

  # 6. with the trunk, the tiles are padded again against the mean of all the top's registers as steps 4 and 5 left
  #    it: the leaf buffers of step 5 move the ungated registers after the tiles were padded, and the crossings
  #    between the top and a tile see the top's mean over gated and ungated registers. A tile is padded while it
  #    comes more than PSC_CLOCK_TILE_TOLERANCE_PS early, about half a pad's delay, up to PSC_CLOCK_PAD_ROUNDS more pads.
  if {$::psc_cb_trunk} {
    for {set round 1} {$round <= $::psc_cb_pad_rounds} {incr round} {
      lassign [psc_cb_group_means] ungated n_ungated gated n_gated
      set target [expr {($ungated * $n_ungated + $gated * $n_gated) / ($n_ungated + $n_gated)}]
      set padded 0
      foreach tile $::psc_cb_tiles {
        set pin [psc_cb_iterm_pin $tile]
        set early [expr {$target - $::psc_cb_tile_ps - [psc_cb_arrival $pin]}]
        if {$early > $::psc_cb_tile_tolerance_ps} {
          lassign [psc_cb_xy $tile] x y
          psc_cb_buffer [$tile getNet] $tile $::psc_cb_pad_cell $x $y
          incr padded
        }
      }
      utl::info FLW 978 [format "tile round %d: top's registers at %.1f ps, %d tiles padded" $round $target $padded]
      if {!$padded} break
      estimate_parasitics -placement
    }
    lassign [psc_cb_group_means] ungated n_ungated gated n_gated
    set target [expr {($ungated * $n_ungated + $gated * $n_gated) / ($n_ungated + $n_gated)}]
    foreach tile $::psc_cb_tiles {
      set pin [psc_cb_iterm_pin $tile]
      set offset [expr {[psc_cb_arrival $pin] + $::psc_cb_tile_ps - $target}]
      if {abs($offset) > $::psc_cb_tile_tolerance_ps} {
        utl::warn FLW 979 [format "%s: registers %+.1f ps from the top's mean" $pin $offset]
      }
    }
  }

  # global_connect skips cells marked dont_touch (ODB-0383), so the mark is lifted for the call
  set untouched {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  psc_cb_protect 1
  set after [psc_cb_group_means]
  foreach label {before after} {
    lassign [set $label] ungated n_ungated gated n_gated tile_low tile_high
    utl::info FLW 966 [format "%s: ungated registers %.1f ps (%d), gated %.1f ps (%d), tiles' registers %.1f to %.1f ps" \
      $label $ungated $n_ungated $gated $n_gated $tile_low $tile_high]
  }
}

# the post-route fix sources this file for its procedures alone (flow/psc_cluster/tile_balance.tcl)
if {![info exists ::psc_cb_procedures_only]} {
  psc_cb_main
}
