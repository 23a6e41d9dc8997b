# After the clock tree.
# 1. Each macro clock pin that pre_cts.tcl took off goes on the leaf net of the nearest register whose clock comes
#    from the same root net without a clock gate, so the SRAM is clocked with the registers around it.
# 2. Port delays count from the mean arrival of the built tree, so the SDC is read again before repair. A level's
#    own balancing step (PSC_CLOCK_BALANCE) runs in between.
# 3. Hold repair may use the HB delay cells, which the platform's list bars with every *xp* cell. A level can limit
#    this repair to setup (PSC_TREE_REPAIR = setup).
set block [ord::get_db_block]

proc psc_root_net {net} {
  # follows buffers and inverters up from a clock net to its root; a clock gate or any other cell stops it
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      return $net
    }
    set net $next
  }
}

if {[info exists ::psc_macro_clocks]} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      lappend sinks [list $iterm {*}[$iterm getAvgXY]]
    }
  }
  foreach entry $::psc_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    lassign [$iterm getAvgXY] ok px py
    set ranked {}
    foreach sink $sinks {
      lassign $sink sink_iterm ok sx sy
      lappend ranked [list $sink_iterm [expr {abs($sx - $px) + abs($sy - $py)}]]
    }
    set done 0
    foreach candidate [lsort -integer -index 1 $ranked] {
      set leaf [[lindex $candidate 0] getNet]
      if {[[psc_root_net $leaf] getName] == $root_name} {
        $iterm connect $leaf
        utl::info FLW 922 "$inst_name/$pin_name on [$leaf getName], [expr {[lindex $candidate 1] / 1000.0}] um from its register"
        set done 1
        break
      }
    }
    if {!$done} {
      utl::error FLW 923 "no ungated register leaf for $inst_name/$pin_name"
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(PSC_FLOW_SDC)
estimate_parasitics -placement
if {[info exists ::env(PSC_CLOCK_BALANCE)]} {
  # a level may balance its tree further (flow/psc_cluster/clock_balance.tcl); its buffers are legalized here, and
  # the SDC is read again, since the port delays count from the mean arrival that the balancing moved
  source $::env(PSC_CLOCK_BALANCE)
  detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
  read_sdc $::env(PSC_FLOW_SDC)
  estimate_parasitics -placement
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[info exists ::env(PSC_TREE_REPAIR)] && $::env(PSC_TREE_REPAIR) == "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
