# result registers, far-link stages and spares
# the floorplan script names each group by a pattern and its box (plan/moves.tcl); the groups are spread over their
# boxes here, and the resizer and detailed placement that follow settle them
# hooks are sourced inside a procedure, so the procedures below share these as globals
set ::psc_block [ord::get_db_block]
set ::psc_dbu [$::psc_block getDbUnitsPerMicron]
set ::psc_row_height [[[lindex [$::psc_block getRows] 0] getSite] getHeight]

proc psc_spread {insts box} {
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
    $inst setPlacementStatus PLACED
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
  psc_spread [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] $box
  utl::info FLW 932 "[llength $insts] instances of $pattern placed in {$box}"
}

# the lanes' buffers were fixed and marked dont_touch for global placement; from here on the resizer and the
# detailed placer may size and legalise them
proc psc_release_lanes {} {
  set count 0
  foreach inst [$::psc_block getInsts] {
    if {[string match psc_lane_* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 941 "$count lane buffers released"
}

# spares keep their inputs on a tie cell of their own group and are never touched by repair
proc psc_spares {master_name count tie_name box} {
  set block $::psc_block
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set tie_master [$db findMaster $tie_name]
  if {$master == "NULL" || $tie_master == "NULL"} {
    utl::error FLW 933 "no master $master_name or $tie_name"
  }
  # the tie and its net need different names, since Yosys rejects a written netlist in which a cell and a wire share one
  set tie [odb::dbInst_create $block $tie_master spare_tie_$master_name]
  set tie_net [odb::dbNet_create $block spare_tie_${master_name}_net]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  set insts [list $tie]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master spare_${master_name}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend insts $inst
  }
  $tie setDoNotTouch 1
  psc_spread $insts $box
  utl::info FLW 934 "$count spare $master_name in {$box}"
}

source $::env(PSC_PLAN)/moves.tcl

# global_connect skips cells marked dont_touch (ODB-0383), so the spares and their ties are connected with the mark
# lifted for the call
set untouched {}
foreach inst [$::psc_block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

source $::env(PSC_FLOW)/scan_stitch.tcl
