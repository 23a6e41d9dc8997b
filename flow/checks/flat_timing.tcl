set top [expr {[info exists ::env(PSC_TOP)] ? $::env(PSC_TOP) : "psc_cluster"}]
set block psc_tile
set corner_tag [dict get {slow SS fast FF} $::env(PSC_CORNER)]
set mode [expr {[info exists ::env(PSC_MODE)] ? $::env(PSC_MODE) : "func"}]
set stage [expr {[info exists ::env(PSC_STAGE)] ? $::env(PSC_STAGE) : "3_place"}]
set kit $::env(FLOW_HOME)/platforms/asap7
set netlists $::env(PSC_FLAT)

# libraries
# no view of the tile is read, so the tile can only link as its own netlist
suppress_msg 1212
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release
  }
}
foreach lib $::env(PSC_MACRO_LIBS) {
  read_liberty $lib
}

# netlists
read_verilog $netlists/$block.v
if {$top != $block} {
  read_verilog $netlists/$top.v
}
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  error "$top does not link with $block as a netlist"
}

set tiles [get_cells -filter "ref_name == $block"]
if {$top != $block && ![llength $tiles]} {
  error "$top holds no instance of $block"
}

# parasitics
# each tile copy reads the tile's own file, estimated from placement or extracted after routing
if {$top == $block} {
  read_spef $netlists/$block.spef
} else {
  read_spef $netlists/$top.spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $netlists/$block.spef
  }
}
report_parasitic_annotation

# constraints
# the clocks are ideal until the tree is built, so skew and the OCV on the clock paths are seen only after 3_place
if {$stage != "3_place"} {
  set ::clock_tree_built 1
}
# PSC_TOP_CONSTRAINTS names the folder of the top's mode SDCs (the re-plan's copies for the ECO revision)
set constraints [expr {[info exists ::env(PSC_TOP_CONSTRAINTS)] ? $::env(PSC_TOP_CONSTRAINTS) : "constraints"}]
read_sdc $constraints/${top}_${mode}.sdc
if {$stage != "3_place"} {
  set_propagated_clock [all_clocks]
}
# the tile's own SDC gives the fakeram macros 10% because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# crossings
# a tile timed alone stands in for the cluster with its ports as the top's registers
if {$top == $block} {
  set inward [list -from [all_inputs -no_clocks]]
  set outward [list -to [all_outputs]]
} else {
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  set top_registers {}
  foreach register [all_registers -cells] {
    set owner [lindex [split [get_full_name $register] /] 0]
    if {$owner ni $tile_names} {
      lappend top_registers $register
    }
  }
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set inward [list -from $top_registers -through $tile_inputs]
  set outward [list -through $tile_outputs -to $top_registers]
  # scan chains run from the cluster's pins through the tiles and back to its pins, without a top register
  set pins_in [list -from [all_inputs -no_clocks] -through $tile_inputs]
  set pins_out [list -through $tile_outputs -to [all_outputs]]
}

set directions [list inward $inward outward $outward]
if {$top != $block} {
  lappend directions pins_in $pins_in pins_out $pins_out
}

set failed 0
foreach {check side} {setup max hold min} {
  set worst {}
  foreach {direction arguments} $directions {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $ends]} {
      error "no $check path $direction across $block in $mode"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    puts [format "flat_%s_%s_ns %s %s %.3f" $check $direction $corner_tag $mode $slack]
    report_checks -path_delay $side -format full_clock -fields {cap slew fanout} -digits 1 {*}$arguments
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "flat_%s_ns %s %s %.3f" $check $corner_tag $mode $worst]
  if {$worst < 0} {
    set failed 1
  }
}

if {$failed} {
  puts stderr "negative slack at $corner_tag in $mode on paths across the $block boundary"
  exit 1
}
