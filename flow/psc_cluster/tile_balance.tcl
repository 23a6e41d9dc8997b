# Tile clock pins balanced again on the routed database's parasitics (post-route fix, setup step).
#
# The tree step pads each tile's clock pin until its registers (the pin's arrival plus the tile's insertion from its
# Liberty view) meet the mean of the top's registers within PSC_CLOCK_TILE_TOLERANCE_PS, on placement estimates
# (clock_balance.tcl, step 6). Routing moves both sides, and the crossings between the top and a tile see the
# difference in their clock term (flow/checks/clock_tree.tcl). Here, with the extracted parasitics loaded, a tile
# that comes more than the tolerance late lifts the top's tree by one pad (BUFx2) in front of its root, which moves
# every register of the top alike, and once none is late, a tile that comes more than the tolerance early gets one
# more pad in front of its pin; a round at a time, up to eight rounds. Timing is nominal, as in the own check. New
# pads stand at their load and are legalized and routed with the other changed cells by the route step.
# Logged as FLW 1024 (each change), FLW 1025 (each round) and FLW 1026 (a tile left outside the tolerance).
# A pad is not taken out again: that would leave a routed net without a wire to its new pin.

set ::psc_cb_procedures_only 1
source [file join $::env(PSC_FLOW) psc_cluster clock_balance.tcl]

# spef: the extraction to read again after each round, or empty on a database timed on estimates alone; sdc: the
# loaded constraints, whose derates are taken off for the balance, as in the own clock-tree check, and put back from
# their own lines after it
proc psc_tile_balance {spef sdc} {
  set handle [open $sdc]
  set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^\s*set_timing_derate\s}]
  close $handle
  unset_timing_derate
  psc_cb_protect 0
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  # new pads are numbered on from the tree step's
  set ::psc_cb_serial 0
  foreach inst [$::block getInsts] {
    if {[regexp {^psc_clkbal_([0-9]+)} [$inst getName] -> number] && $number > $::psc_cb_serial} {
      set ::psc_cb_serial $number
    }
  }
  set ::psc_cb_tile_ps [psc_cb_tile_insertion $::env(PSC_TILE_SLOW_LIB)]
  lassign [psc_cb_tree] nets gates tiles registers
  if {![llength $tiles]} {
    utl::error FLW 1027 "no tile clock pin is reached from $::psc_cb_port"
  }
  set port_net [[$::block findBTerm $::psc_cb_port] getNet]
  set changes 0
  for {set round 1} {$round <= 8} {incr round} {
    lassign [psc_cb_group_means] ungated n_ungated gated n_gated
    set target [expr {($ungated * $n_ungated + $gated * $n_gated) / ($n_ungated + $n_gated)}]
    set offsets {}
    foreach tile $tiles {
      dict set offsets $tile [expr {[psc_cb_arrival [psc_cb_iterm_pin $tile]] + $::psc_cb_tile_ps - $target}]
    }
    set changed 0
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$latest > $::psc_cb_tile_tolerance_ps} {
      # a late tile: the top's tree is lifted by one pad in front of its root, the port net's load other than the
      # trunk's
      set root {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match psc_trunk_* [[$iterm getInst] getName]]} {
          lappend root $iterm
        }
      }
      if {[llength $root] != 1} {
        utl::error FLW 1028 "the clock port should drive one root of the top's tree besides the trunk"
      }
      lassign [psc_cb_xy [lindex $root 0]] x y
      psc_cb_buffer $port_net [lindex $root 0] $::psc_cb_pad_cell $x $y
      utl::info FLW 1024 [format "a tile's registers %+.1f ps from the top's mean, top's tree lifted by a pad" $latest]
      incr changed
    } else {
      dict for {tile offset} $offsets {
        if {$offset < -$::psc_cb_tile_tolerance_ps} {
          lassign [psc_cb_xy $tile] x y
          psc_cb_buffer [$tile getNet] $tile $::psc_cb_pad_cell $x $y
          utl::info FLW 1024 [format "%s: registers %+.1f ps from the top's mean, pad added" \
            [psc_cb_iterm_pin $tile] $offset]
          incr changed
        }
      }
    }
    utl::info FLW 1025 [format "tile round %d: top's registers at %.1f ps, %d tiles changed" $round $target $changed]
    if {!$changed} break
    incr changes $changed
    estimate_parasitics -placement
    if {$spef != ""} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
  }
  lassign [psc_cb_group_means] ungated n_ungated gated n_gated
  set target [expr {($ungated * $n_ungated + $gated * $n_gated) / ($n_ungated + $n_gated)}]
  foreach tile $tiles {
    set pin [psc_cb_iterm_pin $tile]
    set offset [expr {[psc_cb_arrival $pin] + $::psc_cb_tile_ps - $target}]
    if {abs($offset) > $::psc_cb_tile_tolerance_ps} {
      utl::warn FLW 1026 [format "%s: registers %+.1f ps from the top's mean" $pin $offset]
    }
  }
  foreach line $derates {
    eval $line
  }
  psc_cb_protect 1
  return $changes
}
