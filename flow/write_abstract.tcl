set design $::env(PSC_DESIGN)
set corner $::env(PSC_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
file mkdir $::env(PSC_OUT)

# libraries
# each corner is written in a session of its own, because with both loaded the fast view gets the slow clock-to-output
source $kit/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release
  }
}
foreach lib $::env(PSC_MACRO_LIBS) {
  read_liberty $lib
}

# design
# the flow SDC keeps the scan arcs in the views, and PSC_ABSTRACT leaves the driver off clk
# after the tree the clocks are propagated, so every arc carries the tile's own insertion delay
set stage $::env(PSC_STAGE)
if {$stage != "3_place"} {
  set ::clock_tree_built 1
}
read_db $::env(PSC_RESULTS)/$stage.odb
read_sdc constraints/${design}_flow.sdc
source $kit/setRC.tcl
if {[file exists $::env(PSC_RESULTS)/$stage.spef]} {
  read_spef $::env(PSC_RESULTS)/$stage.spef
} elseif {$stage == "6_final"} {
  error "no extracted parasitics for $stage"
} else {
  estimate_parasitics -placement
}

# views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(PSC_OUT)/${design}_$corner.lib
if {$corner == "slow"} {
  set lef $::env(PSC_OUT)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions
  # every routing layer is closed over the whole die, so that the view is the same from any stage, except the
  # pin-access margin, the strip along the pin edge that the floorplan blocks in the block itself
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set open_from [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax]} {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $open_from $layer] || [$box xMin] < [dict get $open_from $layer]} {
        dict set open_from $layer [$box xMin]
      }
    }
  }
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set right [$die xMax]
    if {[dict exists $open_from $layer]} {
      set right [dict get $open_from $layer]
    }
    append obstructions "    LAYER $layer ;\n"
    append obstructions [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {[$die xMin] / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {$right / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  append obstructions "  END\n"
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "  OBS\n" $text]
  set end [string first "END $design\n" $text]
  if {$start < 0 || $end < $start} {
    error "no obstruction section in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]"
  close $file
}
