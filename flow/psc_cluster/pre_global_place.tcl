# lanes over the west column
# the floorplan script (flow/floorplan_cluster.py, plan/lanes.tcl) gives each result bit and each output of the
# upper west tiles an M7 lane over the west column, with a buffer at the lane's x in the top slot's north rows and in
# the middle of each channel it crosses. The buffers go in here, ahead of global placement, so that the placer pulls
# each lane's logic to its end. Put in after global placement, the lanes sat between the placer's own buffer trees,
# which still ran down the spine (cluster_place_17: a tile output went west to its lane and back east to the spine,
# -228 ps).
# The buffers stay fixed through global placement. They are marked dont_touch until the flow has buffered its
# ports, so that its remove_buffers keeps them and its buffer_ports leaves the result ports to the lanes' last
# buffers; a port buffer added behind a lane drifted into the top slot with the placer's repair buffers
# (cluster_place_18 and _19: -588 and -636 ps on result outputs, their last buffer 350 um from the pin). The mark is
# then lifted by a wrapper around buffer_ports, since with it the placer's timing repair stops (RSZ-3006: it cannot
# buffer ahead of such a load).
# hooks are sourced inside a procedure, so the procedures below share these as globals
set ::psc_block [ord::get_db_block]
set ::psc_dbu [$::psc_block getDbUnitsPerMicron]

set ::psc_row_height [[[lindex [$::psc_block getRows] 0] getSite] getHeight]
# cells fixed for global placement, released by the placement hook (flow/psc_cluster/post_global_place.tcl)
set ::psc_held {}

proc psc_spread {insts box {status PLACED}} {
  set block $::psc_block
  set dbu $::psc_dbu
  set row_height $::psc_row_height
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set rows [expr {max(1, ($y2 - $y1) / $row_height)}]
  set columns [expr {max(1, ([llength $insts] + $rows - 1) / $rows)}]
  set step [expr {($x2 - $x1) / $columns}]
  set index 0
  foreach inst $insts {
    set x [expr {$x1 + ($index / $rows) * $step}]
    set y [expr {$y1 + ($index % $rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr index
  }
}

proc psc_place_group {pattern box} {
  set block $::psc_block
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    utl::error FLW 931 "no instance matches $pattern"
  }
  psc_spread [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] $box FIRM
  lappend ::psc_held {*}$insts
  utl::info FLW 932 "[llength $insts] instances of $pattern placed in {$box}"
}

proc psc_lane_buffer {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 936 "no master $master_name"
  }
  set inst [odb::dbInst_create $::psc_block $master $name]
  $inst setLocation [expr {round($x * $::psc_dbu)}] [expr {round($y * $::psc_dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::psc_held $inst
  return $inst
}

# splits the net on a terminal (an instance pin or a port): a chain of buffers, the first one nearest the terminal,
# comes between the terminal and the rest of the net. For a driving terminal the chain runs from it to the
# net, otherwise from the net to it.
proc psc_chain_into {term driving names x rows master_name} {
  set block $::psc_block
  set net [$term getNet]
  if {$net == "NULL"} {
    utl::error FLW 937 "a lane's terminal has no net"
  }
  $term disconnect
  set previous $term
  set insts {}
  foreach name $names y $rows {
    set inst [psc_lane_buffer $master_name $name $x $y]
    lappend insts $inst
    set link [odb::dbNet_create $block ${name}_term]
    if {![info exists first]} {
      set first $link
    }
    $previous connect $link
    [$inst findITerm [expr {$driving ? "A" : "Y"}]] connect $link
    set previous [$inst findITerm [expr {$driving ? "Y" : "A"}]]
  }
  $previous connect $net
  # the terminal's side keeps the net's name, so that a port's net is still named after the port
  set name [$net getName]
  $net rename [lindex $names end]_logic
  $first rename $name
}

# a result port: buffers in the given rows, the last row's nearest the port, between the logic and the port. The
# last one serves as the port's buffer.
proc psc_result_lane {port x rows master_name index} {
  set bterm [$::psc_block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 938 "no port $port"
  }
  set order [lreverse [lsearch -all [lrepeat [llength $rows] x] x]]
  set names [lmap row $order {string cat psc_lane_result_${index}_$row}]
  psc_chain_into $bterm [expr {[$bterm getIoType] == "INPUT"}] $names $x [lmap row $order {lindex $rows $row}] \
    $master_name
}

# an output of a tile in the west column: buffers in the channels below it carry it to the top slot
proc psc_tile_link {tile pin x rows master_name index} {
  set inst [$::psc_block findInst $tile]
  if {$inst == "NULL" || [set iterm [$inst findITerm $pin]] == "NULL"} {
    utl::error FLW 940 "no pin $tile/$pin"
  }
  if {![$iterm isOutputSignal]} {
    utl::error FLW 942 "$tile/$pin is not an output"
  }
  set names {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lappend names psc_lane_${tile}_${index}_$row
  }
  psc_chain_into $iterm 1 $names $x $rows $master_name
}

proc psc_lane_insts {} {
  set insts {}
  foreach inst [$::psc_block getInsts] {
    if {[string match psc_lane_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# the mark is lifted once the flow has buffered its ports
if {[info commands psc_flow_buffer_ports] == ""} {
  rename buffer_ports psc_flow_buffer_ports
  proc buffer_ports {args} {
    psc_flow_buffer_ports {*}$args
    foreach inst [psc_lane_insts] {
      $inst setDoNotTouch 0
    }
  }
}

source $::env(PSC_PLAN)/lanes.tcl
foreach inst [psc_lane_insts] {
  $inst setDoNotTouch 1
}
utl::info FLW 943 "[llength [psc_lane_insts]] lane buffers in place"
