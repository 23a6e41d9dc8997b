set top [expr {[info exists ::env(PSC_TOP)] ? $::env(PSC_TOP) : "psc_cluster"}]
set block psc_tile
set corner_tag [dict get {slow SS fast FF} $::env(PSC_CORNER)]
set stage $::env(PSC_STAGE)
set kit $::env(FLOW_HOME)/platforms/asap7
set netlists $::env(PSC_FLAT)
set clock clk_core

# limits
# a leaf net of the built tree drives a few dozen sinks, so more than this on one net means that no tree was built
set max_leaf_fanout 100
# clock term of a crossing between the top and a tile: 5% OCV on both branches, the difference of the mean
# arrivals and the 30 ps uncertainty, against the 0.10 ns of the budget
set ocv 0.05
set uncertainty 30.0
set clock_term 100.0

# libraries
suppress_msg 1212
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release
  }
}
foreach lib $::env(PSC_MACRO_LIBS) {
  read_liberty $lib
}

# netlists and parasitics
read_verilog $netlists/$block.v
if {$top != $block} {
  read_verilog $netlists/$top.v
}
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  error "$top does not link with $block as a netlist"
}
set tiles [get_cells -filter "ref_name == $block"]
if {$top == $block} {
  read_spef $netlists/$block.spef
} else {
  if {![llength $tiles]} {
    error "$top holds no instance of $block"
  }
  read_spef $netlists/$top.spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $netlists/$block.spef
  }
}

# clocks
# arrivals are nominal, so the derates of the SDC are taken off again and the OCV is counted in the clock term
set ::clock_tree_built 1
# PSC_TOP_CONSTRAINTS names the folder of the top's mode SDCs (the re-plan's copies for the ECO revision)
set constraints [expr {[info exists ::env(PSC_TOP_CONSTRAINTS)] ? $::env(PSC_TOP_CONSTRAINTS) : "constraints"}]
read_sdc $constraints/${top}_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no arrival of the clock at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc report {name values} {
  lassign [spread $values] low high skew mean
  puts [format "clock_%s_ps %s min %.1f max %.1f skew %.1f mean %.1f over %d" $name $::corner_tag $low $high $skew \
    $mean [llength $values]]
}

# sinks
# every register and SRAM clock pin must be reached by some clock, and the SRAMs by clk_core
set clocked {}
foreach other [all_clocks] {
  foreach pin [all_registers -clock $other -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked [lmap pin [all_registers -clock_pins] {
  if {[dict exists $clocked [get_full_name $pin]]} continue
  get_full_name $pin
}]
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins reached by no clock, for example [lrange $unclocked 0 2]"
}
set sinks {}
set sram_sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sram_sinks [get_full_name $pin] $pin
  } else {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  error "$clock reaches no register"
}

# tree
set fanout {}
foreach pin $sinks {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
lassign [lsort -integer -stride 2 -index 1 -decreasing $fanout] widest_net widest
if {$widest > $max_leaf_fanout} {
  error "no clock tree at $stage: $widest_net drives $widest register clock pins"
}

# registers by owner
set tile_names [lmap tile $tiles {get_full_name $tile}]
set owned {}
foreach pin $sinks {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $tile_names} {
    set owner top
  }
  dict lappend owned $owner [arrival $pin]
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $srams]} {
  error "no fakeram macro in $top"
}
set sram_arrivals {}
foreach sram $srams {
  set owner [lindex [split [get_full_name $sram] /] 0]
  if {$owner ni $tile_names} {
    set owner top
  }
  set name [get_full_name $sram]/clk
  if {![dict exists $sram_sinks $name]} {
    error "$clock does not reach $name"
  }
  dict lappend sram_arrivals $owner [arrival [dict get $sram_sinks $name]]
}

# tile level
# insertion counts from the first cell behind the tile's clock pin, in a tile alone and in every copy
set entries {}
foreach name [expr {$top == $block ? "top" : $tile_names}] {
  set pin_net [expr {$top == $block ? "clk" : "$name/clk"}]
  set loads [get_pins -of_objects [get_nets $pin_net] -filter "direction == input && is_hierarchical == 0"]
  if {![llength $loads]} {
    error "nothing behind the clock pin of $name"
  }
  dict set entries $name [tcl::mathfunc::min {*}[lmap load $loads {arrival $load}]]
}
set insertion {}
set sram_insertion {}
set copy_skew {}
dict for {name entry} $entries {
  set registers [lmap value [dict get $owned $name] {expr {$value - $entry}}]
  lappend insertion {*}$registers
  lappend copy_skew [lindex [spread $registers] 2]
  lappend sram_insertion {*}[lmap value [dict get $sram_arrivals $name] {expr {$value - $entry}}]
}
report tile_registers_insertion $insertion
report tile_sram_insertion $sram_insertion
puts [format "clock_tile_copy_skew_ps %s worst %.1f" $corner_tag [tcl::mathfunc::max {*}$copy_skew]]
lassign [spread $insertion] low high
set early_srams [llength [lmap value $sram_insertion {if {$value < $low || $value > $high} {set value} else continue}]]
puts "clock_tile_sram_outside_register_range $corner_tag $early_srams of [llength $sram_insertion]"

if {$top == $block} {
  puts "clock_tree $corner_tag $top at $stage: tile alone, no top level"
  exit 0
}

# top level
report top_registers [dict get $owned top]
report top_tile_pins [dict values $entries]

# both levels
set tile_registers {}
foreach name $tile_names {
  lappend tile_registers {*}[dict get $owned $name]
}
report tile_registers $tile_registers
report all_registers [concat [dict get $owned top] $tile_registers]

set top_mean [lindex [spread [dict get $owned top]] 3]
set failed {}
foreach name $tile_names {
  set copy_mean [lindex [spread [dict get $owned $name]] 3]
  set balance [expr {$copy_mean - $top_mean}]
  set term [expr {$ocv * ($copy_mean + $top_mean) + abs($balance) + $uncertainty}]
  puts [format "clock_crossing_ps %s %s balance %+.1f term %.1f" $corner_tag $name $balance $term]
  if {$term > $clock_term} {
    lappend failed $name
  }
}

puts "clock_tree $corner_tag $top at $stage"
if {[llength $failed]} {
  puts stderr "clock term of the crossings to $failed exceeds [format %.0f $clock_term] ps at $corner_tag"
  exit 1
}
