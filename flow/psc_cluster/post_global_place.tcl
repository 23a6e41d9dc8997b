# result registers, far-link stages and spares
# the floorplan script names each group by a pattern and its box (plan/moves.tcl); the groups are spread over their
# boxes here, and the resizer and detailed placement that follow settle them
# hooks are sourced inside a procedure, so the procedures below share these as globals
set ::psc_block [ord::get_db_block]
set ::psc_dbu [$::psc_block getDbUnitsPerMicron]
set ::psc_row_height [[[lindex [$::psc_block getRows] 0] getSite] getHeight]

# the lanes' buffers and the placed groups were fixed for global placement; from here on the resizer and the
# detailed placer may size and legalise them
proc psc_release_lanes {} {
  foreach inst $::psc_held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 941 "[llength $::psc_held] lane buffers and group members released"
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
