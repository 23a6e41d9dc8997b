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
# after the tree the clocks are propagated, so every arc carries the block's own insertion delay
set stage $::env(PSC_STAGE)
if {$stage != "3_place"} {
  set ::clock_tree_built 1
}
read_db $::env(PSC_RESULTS)/$stage.odb

# constraints by mode
# a mode's SDC is written back resolved, without the sourced helpers. it is read after the parasitics, so that its
# port delays refer to the register nearest the mean clock arrival of the extracted layout.
if {[info exists ::env(PSC_MODE)]} {
  source $kit/setRC.tcl
  read_spef $::env(PSC_RESULTS)/$stage.spef
  read_sdc $::env(PSC_SDC)
  write_sdc -no_timestamp $::env(PSC_OUT)/${design}_$::env(PSC_MODE).sdc
  exit
}

# the parasitics follow the SDC, because a load set after them is timed wrongly until they are read again
read_sdc constraints/${design}_flow.sdc
source $kit/setRC.tcl
if {[file exists $::env(PSC_RESULTS)/$stage.spef]} {
  read_spef $::env(PSC_RESULTS)/$stage.spef
} elseif {$stage == "6_final"} {
  error "no extracted parasitics for $stage"
} else {
  estimate_parasitics -placement
}

# generated clocks
# write_timing_model makes no arcs for a clock generated inside the block, so such clocks are taken out and their
# registers are timed from the clock that feeds them. at the cluster the AXI4-Lite arcs then count from clk through
# the control clock gate, and axil_clk gets arcs from clk.
set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend generated $clock
  }
}
if {[llength $generated]} {
  delete_generated_clock $generated
}

# views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(PSC_OUT)/${design}_$corner.lib
if {$corner != "slow"} {
  exit
}
set lef $::env(PSC_OUT)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# pin-access margin
# a block whose floorplan blocks a strip along its pin edge gets every routing layer closed over the whole die,
# so that the view is the same from any stage, except that strip on its layers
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
if {[dict size $open_from]} {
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

# outline
# the bloated obstructions cover the bounding box, so on an L-shaped die they are cut back to the outline, which
# leaves the notch free for the chip's own cells and wires
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline {}
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
if {[lrange $outline 0 1] == [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set levels {}
foreach {x y} $outline {
  lappend levels $y
}
set levels [lsort -real -unique $levels]
set slabs {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set crossings {}
  foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if {$x0 == $x1 && min($y0, $y1) <= $bottom && max($y0, $y1) >= $top} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend slabs [list $left $bottom $right $top]
  }
}
if {[llength $slabs] > 1} {
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set clipped {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {!$inside || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend clipped $line
      continue
    }
    foreach slab $slabs {
      lassign $slab left bottom right top
      set box [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
      if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
        lappend clipped "${indent}RECT [join $box] ;"
      }
    }
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $clipped "\n"]
  close $stream
  utl::info FLW 977 "obstructions of $lef cut to [llength $slabs] rectangles of the outline"
}
