set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 911 "[llength $flops] scan flops for $chain_count chains"
}

# synchronizer first stages
# a flop whose D is reached from an asynchronous port through buffers only must not end a chain,
# because the crossing check then sees it feed the scan output
set first_stages {}
foreach port_name $async_ports {
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "D"} {
        lappend first_stages [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# chain order
# the flops are cut into horizontal bands of equal count, one for each chain. each chain runs away from the
# port edge along the upper half of its band and comes back along the lower half, so both ends lie near the ports.
set west_first [expr {$::env(SCAN_PORT_SIDE) == "west"}]
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  if {$west_first} {
    set lower [lreverse $lower]
    set upper [lreverse $upper]
  }
  set order {}
  foreach flop [concat $upper $lower] {
    lappend order [lindex $flop 0]
  }
  while {[lsearch -exact $first_stages [[lindex $order end] getName]] >= 0} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  lappend chains $order
}

# ports by height
# the lowest band gets the lowest scan_in pin
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  lassign [$scan_in getFirstPinLocation] found x y
  lappend port_order [list $index $y]
}
set port_order [lsort -integer -index 1 $port_order]

# stitch
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $port_order $chain 0]
  set order [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $net
    }
    incr position
  }

  # the RTL ties scan_out low until stitching, so its tie cell is removed once the port is moved to the chain
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net != "NULL"} {
    $scan_out disconnect
    set iterms [$old_net getITerms]
    if {[llength [$old_net getBTerms]] == 0 && [llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $net
  lappend report "chain $index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
foreach line $report {
  utl::info FLW 912 $line
}
