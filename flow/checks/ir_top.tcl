set design psc_cluster
set block psc_tile
set kit $::env(FLOW_HOME)/platforms/asap7
set stage $::env(PSC_STAGE)
set supply 0.63
set activity 0.2
set out $::env(PSC_OUT)
file mkdir $out

# limits
# the 3% of each rail is split into 0.6% inside a tile and 2.4% in the top grid
set top_limit_pct 2.4
set tile_limit_pct 0.6
set total_limit_pct 3.0

# tile figures
# the tile's own run gives its grid power, which each copy draws at its M6 pins, and its drop
set tile_power {}
set tile_drop {}
set file [open $::env(PSC_TILE_IR)]
set tile_log [read $file]
close $file
if {![regexp -line {^ir_corner SS supply ([0-9.]+) V} $tile_log -> tile_supply] || $tile_supply != $supply} {
  utl::error FLW 930 "$::env(PSC_TILE_IR) holds no run of the tile at SS and $supply V"
}
foreach net {VDD VSS} {
  if {![regexp -line "^ir_grid_power_mw $net (\[0-9.\]+)$" $tile_log -> power]} {
    utl::error FLW 931 "$::env(PSC_TILE_IR) gives no grid power for $net"
  }
  if {![regexp -line "^ir_drop_pct $net (\[0-9.\]+)$" $tile_log -> drop]} {
    utl::error FLW 932 "$::env(PSC_TILE_IR) gives no drop for $net"
  }
  dict set tile_power $net $power
  dict set tile_drop $net $drop
}

# bump feed points
# every line of the file must be a comment, the table name or one rail's list of points
set sources {}
set file [open $::env(PSC_SOURCES)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line] || [string trim $line] == {[power]}} {
    continue
  }
  if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net points]} {
    utl::error FLW 933 "unread line in $::env(PSC_SOURCES): [string range $line 0 60]"
  }
  set found [regexp -all -inline {\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $points]
  set count [expr {[llength $found] / 4}]
  if {!$count || $count != [llength [regexp -all -inline {\[} $points]]} {
    utl::error FLW 934 "the points of $net in $::env(PSC_SOURCES) are not all \[layer, x, y\]"
  }
  dict set sources $net [lmap {all layer x y} $found {list $layer $x $y}]
}
close $file
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    utl::error FLW 935 "$::env(PSC_SOURCES) gives no feed point for $net"
  }
}

# libraries
source $kit/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release
  }
}
foreach lib $::env(PSC_MACRO_LIBS) {
  read_liberty $lib
}

# design
# cells added by repair after the grid was built get their supply connection again here, in this session only
read_db $::env(PSC_RESULTS)/$stage.odb
global_connect
set ::clock_tree_built [expr {$stage != "3_place"}]
read_sdc constraints/${design}_func.sdc
source $kit/setRC.tcl
# the platform gives the mesh layers no resistance, so the extraction rules' sheet values are set
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[file exists $::env(PSC_RESULTS)/$stage.spef]} {
  read_spef $::env(PSC_RESULTS)/$stage.spef
} else {
  estimate_parasitics -placement
}

# power
# the generated clocks have no period until the clocks are first reported, and power read before that is infinite
report_clock_properties
set_power_activity -global -activity $activity
report_power
set db_block [ord::get_db_block]
set tiles 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] != $block} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $tile_power VDD] * 1e-3}]
  incr tiles
}
if {$tiles != 8} {
  utl::error FLW 936 "$tiles copies of $block in $design, expected 8"
}
puts "ir_tile_power_mw [dict get $tile_power VDD] for each of $tiles copies"

# feed points on the straps
# a point counts only where an M9 strap of its own rail lies under it, and the source square is that strap's width
set dbu [$db_block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rail [expr {$net == "VDD" ? $supply : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set under {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
        set under $strap
        break
      }
    }
    if {$layer != "M9" || $under == {}} {
      utl::error FLW 937 "feed point $layer ($x, $y) of $net lies on no M9 strap of $net"
    }
    set size [expr {min([lindex $under 2] - [lindex $under 0], [lindex $under 3] - [lindex $under 1]) / double($dbu)}]
    puts $vsrc "$x, $y, $size, $rail"
  }
  close $vsrc
  puts "ir_sources $net [llength [dict get $sources $net]] points"
}

# drop on each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  set log [utl::teeStringEnd]
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> grid_power]} {
    utl::error FLW 938 "analyze_power_grid gave no total power for $net"
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]} {
    utl::error FLW 939 "analyze_power_grid gave no worst drop for $net"
  }
  set tiles_power [expr {$tiles * [dict get $tile_power $net] * 1e-3}]
  if {![regexp {^[0-9.]+(e[-+]?[0-9]+)?$} $grid_power] || $grid_power <= $tiles_power} {
    utl::error FLW 941 "grid power of $net is $grid_power W, not above the tiles' $tiles_power W"
  }

  # worst instance and worst tile
  set rail [expr {$net == "VDD" ? $supply : 0.0}]
  set worst {"" 0 0 -1}
  set worst_tile {"" -1}
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $volts]} {
      utl::error FLW 942 "no voltage for $inst/$pin on $net: $volts"
    }
    set cell_drop [expr {abs($volts - $rail)}]
    if {$cell_drop > [lindex $worst 3]} {
      set worst [list $inst $x $y $cell_drop]
    }
    if {[string match u_tile* $inst] && $cell_drop > [lindex $worst_tile 1]} {
      set worst_tile [list $inst $cell_drop]
    }
  }
  close $file
  if {[lindex $worst_tile 1] < 0} {
    utl::error FLW 940 "no tile pin in the voltages of $net"
  }
  lassign $worst inst x y cell_drop
  puts [format "ir_worst_cell %s %s at %s %s um, %.2f mV" $net $inst $x $y [expr {1000.0 * $cell_drop}]]
  puts [format "ir_worst_tile %s %s, %.2f mV" $net [lindex $worst_tile 0] [expr {1000.0 * [lindex $worst_tile 1]}]]

  set top_pct [expr {100.0 * abs($drop) / $supply}]
  set total_pct [expr {$top_pct + [dict get $tile_drop $net]}]
  puts [format "ir_grid_power_mw %s %.2f" $net [expr {1000.0 * $grid_power}]]
  puts [format "ir_drop_mv %s %.2f" $net [expr {1000.0 * abs($drop)}]]
  puts [format "ir_top_drop_pct %s %.3f limit %.1f" $net $top_pct $top_limit_pct]
  puts [format "ir_tile_drop_pct %s %.3f limit %.1f" $net [dict get $tile_drop $net] $tile_limit_pct]
  puts [format "ir_total_drop_pct %s %.3f limit %.1f" $net $total_pct $total_limit_pct]
  if {$top_pct > $top_limit_pct || [dict get $tile_drop $net] > $tile_limit_pct || $total_pct > $total_limit_pct} {
    lappend failed $net
  }
}

puts "ir_corner SS supply $supply V activity $activity stage $stage"
if {[llength $failed]} {
  puts stderr "static drop on $failed exceeds its share of 3% of [format %.2f $supply] V"
  exit 1
}
