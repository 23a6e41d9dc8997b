set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]

# clock branch of a clock net: the clock gate, inverter or port net that reaches it through buffers alone
proc scan_clock_branch {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver == "NULL"} {
      return [$net getName]
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      utl::error FLW 913 "clock buffer [$driver getName] has no input"
    }
  }
}

# scan flops
set flops {}
set branch_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    utl::error FLW 914 "[$inst getName] has no clock"
  }
  set clock_name [$clock_net getName]
  if {![dict exists $branch_of $clock_name]} {
    dict set branch_of $clock_name [scan_clock_branch $clock_net]
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [dict get $branch_of $clock_name]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "$flop_count scan flops for $chain_count chains"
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

# port centre
set port_x 0
set port_y 0
for {set index $first_port} {$index < $first_port + $chain_count} {incr index} {
  foreach kind {scan_in scan_out} {
    set port [$block findBTerm "${kind}\[$index\]"]
    if {$port == "NULL"} {
      utl::error FLW 915 "no port ${kind}\[$index\]"
    }
    lassign [$port getFirstPinLocation] found x y
    set port_x [expr {$port_x + $x / (2.0 * $chain_count)}]
    set port_y [expr {$port_y + $y / (2.0 * $chain_count)}]
  }
}

# groups
# the flops of one clock branch within a square of 12 um form a group, and the chains visit groups whole
set group_size [expr {12 * $dbu}]
set members {}
set index 0
foreach flop $flops {
  lassign $flop inst x y branch
  dict lappend members [list $branch [expr {$x / $group_size}] [expr {$y / $group_size}]] $index
  incr index
}
set groups {}
set centre_x 0.0
set centre_y 0.0
dict for {key indices} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach index $indices {
    set sum_x [expr {$sum_x + [lindex $flops $index 1]}]
    set sum_y [expr {$sum_y + [lindex $flops $index 2]}]
  }
  set count [llength $indices]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $key 0] $indices]
  set centre_x [expr {$centre_x + $sum_x / $flop_count}]
  set centre_y [expr {$centre_y + $sum_y / $flop_count}]
}

# sectors
# groups are sorted by their bearing from the ports, measured from the direction of the flops' centre so that no
# sector wraps around, and cut into one sector of about equal count for each chain
set pi [expr {acos(-1)}]
set facing [expr {atan2($centre_y - $port_y, $centre_x - $port_x)}]
set bearings {}
set index 0
foreach group $groups {
  set bearing [expr {atan2([lindex $group 1] - $port_y, [lindex $group 0] - $port_x) - $facing}]
  set bearing [expr {$bearing > $pi ? $bearing - 2 * $pi : ($bearing <= -$pi ? $bearing + 2 * $pi : $bearing)}]
  lappend bearings [list $index $bearing]
  incr index
}
set sectors [lrepeat $chain_count {}]
set counted 0
foreach entry [lsort -real -index 1 $bearings] {
  set group_index [lindex $entry 0]
  set count [llength [lindex $groups $group_index 3]]
  set sector [expr {min($chain_count - 1, int(($counted + $count / 2.0) * $chain_count / $flop_count))}]
  lset sectors $sector [concat [lindex $sectors $sector] $group_index]
  incr counted $count
}

# tour of the groups of one sector
# a loop from the ports and back, built nearest first and shortened by 2-opt. A change of clock branch costs as
# much as 40 um of wire, so that a branch's groups follow each other and few lockup latches are needed.
proc scan_tour {points penalty} {
  set count [llength $points]
  set cost {}
  foreach a $points {
    set row {}
    foreach b $points {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {[lindex $a 2] ne "" && [lindex $b 2] ne "" && [lindex $a 2] ne [lindex $b 2]} {
        set distance [expr {$distance + $penalty}]
      }
      lappend row $distance
    }
    lappend cost $row
  }

  set tour {0}
  set free {}
  for {set node 1} {$node < $count} {incr node} {
    lappend free $node
  }
  while {[llength $free]} {
    set last [lindex $tour end]
    set best_position 0
    set best [lindex $cost $last [lindex $free 0]]
    set position 0
    foreach candidate $free {
      if {[lindex $cost $last $candidate] < $best} {
        set best [lindex $cost $last $candidate]
        set best_position $position
      }
      incr position
    }
    lappend tour [lindex $free $best_position]
    set free [lreplace $free $best_position $best_position]
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour [expr {$i + 1}]]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $tour $j]
        set d [lindex $tour [expr {($j + 1) % $count}]]
        if {$d == $a} {
          continue
        }
        set gain [expr {[lindex $cost $a $b] + [lindex $cost $c $d] - [lindex $cost $a $c] - [lindex $cost $b $d]}]
        if {$gain > 0} {
          set tour [concat [lrange $tour 0 $i] [lreverse [lrange $tour [expr {$i + 1}] $j]] \
            [lrange $tour [expr {$j + 1}] end]]
          set b [lindex $tour [expr {$i + 1}]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $tour 1 end]
}

# order within a group
# the flops are laid in strips, along x or along y, and each strip is run the other way from the one before.
# of the eight ways, the one with the shortest wire from the entry point to the exit point is taken.
proc scan_snake {points entry_x entry_y exit_x exit_y} {
  set count [llength $points]
  set strips [expr {max(1, int(round(sqrt($count / 2.0))))}]
  set best_length -1
  foreach along {1 2} {
    set across [expr {3 - $along}]
    set low [lindex [lsort -integer -index $across $points] 0 $across]
    set high [lindex [lsort -integer -index $across $points] end $across]
    set buckets [lrepeat $strips {}]
    foreach point $points {
      set strip [expr {min($strips - 1, ([lindex $point $across] - $low) * $strips / ($high - $low + 1))}]
      lset buckets $strip [concat [list $point] [lindex $buckets $strip]]
    }
    set sorted {}
    foreach bucket $buckets {
      lappend sorted [lsort -integer -index $along $bucket]
    }
    foreach backward {0 1} {
      if {$backward} {
        set sorted [lreverse $sorted]
      }
      foreach turn {0 1} {
        set order {}
        set flip $turn
        foreach bucket $sorted {
          set order [concat $order [expr {$flip ? [lreverse $bucket] : $bucket}]]
          set flip [expr {!$flip}]
        }
        set length 0
        set x $entry_x
        set y $entry_y
        foreach point $order {
          set length [expr {$length + abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
          set x [lindex $point 1]
          set y [lindex $point 2]
        }
        set length [expr {$length + abs($exit_x - $x) + abs($exit_y - $y)}]
        if {$best_length < 0 || $length < $best_length} {
          set best_length $length
          set best $order
        }
      }
    }
  }
  set indices {}
  foreach point $best {
    lappend indices [lindex $point 0]
  }
  return $indices
}

# chain order
set sequence {}
foreach sector $sectors {
  set points [list [list $port_x $port_y ""]]
  foreach group_index $sector {
    lappend points [lrange [lindex $groups $group_index] 0 2]
  }
  set tour {}
  foreach position [scan_tour $points [expr {40 * $dbu}]] {
    lappend tour [lindex $sector [expr {$position - 1}]]
  }
  set x $port_x
  set y $port_y
  set position 0
  foreach group_index $tour {
    incr position
    if {$position < [llength $tour]} {
      lassign [lindex $groups [lindex $tour $position]] exit_x exit_y
    } else {
      set exit_x $port_x
      set exit_y $port_y
    }
    set points {}
    foreach index [lindex $groups $group_index 3] {
      lappend points [list $index [lindex $flops $index 1] [lindex $flops $index 2]]
    }
    set order [scan_snake $points $x $y $exit_x $exit_y]
    set sequence [concat $sequence $order]
    set x [lindex $flops [lindex $order end] 1]
    set y [lindex $flops [lindex $order end] 2]
  }
}

# chains of equal count, cut from the sectors' sequence in turn
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lrange $sequence [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  for {set step 1} {$step < [llength $order]} {incr step} {
    if {[lsearch -exact $first_stages [[lindex $flops [lindex $order end] 0] getName]] < 0} {
      break
    }
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# ports by height
# the chains, sorted by the mean height of their flops, take the scan_in pins from the lowest up
set chain_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sum 0.0
  foreach index [lindex $chains $chain] {
    set sum [expr {$sum + [lindex $flops $index 2]}]
  }
  lappend chain_heights [list $chain [expr {$sum / [llength [lindex $chains $chain]]}]]
}
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
  lappend port_order [list $index $y]
}
set port_order [lsort -integer -index 1 $port_order]
set chain_order [lsort -real -index 1 $chain_heights]

# stitch
# where the clock branch changes, a lockup latch clocked by the launching flop's clock holds its data through the
# high phase, so that a capturing branch with later clock edges still takes the old bit
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master == "NULL"} {
  utl::error FLW 916 "no lockup cell $::env(SCAN_LOCKUP_CELL) in the libraries"
}
set report {}
set latch_total 0
set hop_total 0
set hop_longest 0
for {set rank 0} {$rank < $chain_count} {incr rank} {
  set index [lindex $port_order $rank 0]
  set order [lindex $chains [lindex $chain_order $rank 0]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  lassign [$scan_in getFirstPinLocation] found x y
  set position 0
  set latches 0
  set previous ""
  foreach flop_index $order {
    lassign [lindex $flops $flop_index] inst flop_x flop_y branch
    if {$previous ne "" && $branch ne [lindex $previous 3]} {
      set name "scan_lockup_${index}_$latches"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [expr {($x + $flop_x) / 2}] [expr {($y + $flop_y) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $net
    set hop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set hop_total [expr {$hop_total + $hop}]
    set hop_longest [expr {max($hop_longest, $hop)}]
    set x $flop_x
    set y $flop_y
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $net
    }
    set previous [lindex $flops $flop_index]
    incr position
  }
  incr latch_total $latches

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
  lassign [$scan_out getFirstPinLocation] found port_x port_y
  set hop [expr {abs($port_x - $x) + abs($port_y - $y)}]
  set hop_total [expr {$hop_total + $hop}]
  set hop_longest [expr {max($hop_longest, $hop)}]
  lappend report "chain $index: [llength $order] flops, $latches lockup latches,\
    [[lindex $flops [lindex $order 0] 0] getName] to [[lindex $flops [lindex $order end] 0] getName]"
}
global_connect
foreach line $report {
  utl::info FLW 912 $line
}
utl::info FLW 917 "[dict size $branch_of] clock nets, [llength $groups] groups, $latch_total lockup latches,\
  [format %.0f [expr {$hop_total / $dbu}]] um of hops, longest [format %.1f [expr {$hop_longest / $dbu}]] um"
