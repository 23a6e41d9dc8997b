set design psc_tile
set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(PSC_CORNER)] ? $::env(PSC_CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT} $corner]

# libraries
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
# buffers added by placement repair have no supply connection yet, so the stored rules are applied again here
set stage $::env(PSC_STAGE)
read_db $::env(PSC_RESULTS)/$stage.odb
global_connect
set ::clock_tree_built [expr {$stage != "3_place"}]
read_sdc constraints/${design}_func.sdc
source $kit/setRC.tcl
if {[file exists $::env(PSC_RESULTS)/$stage.spef]} {
  read_spef $::env(PSC_RESULTS)/$stage.spef
} else {
  estimate_parasitics -placement
}

# power
set activity 0.2
set_power_activity -global -activity $activity
report_power

# macro power
# set_pdnsim_inst_power replaces the power that the Liberty view gives the instance, and the current is drawn at
# the macro's own supply pins
set macro_mw {fakeram_256x64 3.5 fakeram7_256x32 2.0}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  puts "macro_power_mw [$inst getName] $master [dict get $macro_mw $master]"
  incr macro_count
}
if {!$macro_count} {
  utl::error FLW 921 "no fakeram macro found in $design"
}

# drop on each rail
# with no source file the solver feeds each net at its block pins, which are the tile's M6 supply pins
set supply [dict get {slow 0.63 typical 0.70} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out $::env(PSC_OUT)
file mkdir $out
set limit_pct 0.6
set failed {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  set log [utl::teeStringEnd]
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> grid_power]} {
    utl::error FLW 922 "analyze_power_grid gave no total power for $net"
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]} {
    utl::error FLW 923 "analyze_power_grid gave no worst drop for $net"
  }

  # worst cell
  set rail [expr {$net == "VDD" ? $supply : 0.0}]
  set worst {"" 0 0 -1}
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    if {abs($volts - $rail) > [lindex $worst 3]} {
      set worst [list $inst $x $y [expr {abs($volts - $rail)}]]
    }
  }
  close $file
  lassign $worst inst x y cell_drop
  puts [format "ir_worst_cell %s %s at %s %s um, %.2f mV" $net $inst $x $y [expr {1000.0 * $cell_drop}]]

  set drop_pct [expr {100.0 * abs($drop) / $supply}]
  puts [format "ir_grid_power_mw %s %.2f" $net [expr {1000.0 * $grid_power}]]
  puts [format "ir_drop_mv %s %.2f" $net [expr {1000.0 * abs($drop)}]]
  puts [format "ir_drop_pct %s %.3f" $net $drop_pct]
  if {$drop_pct > $limit_pct} {
    lappend failed $net
  }
}

puts "ir_corner $corner_tag supply $supply V activity $activity stage $stage"
if {[llength $failed]} {
  puts stderr "static drop on $failed exceeds the tile's $limit_pct% of [format %.2f $supply] V"
  exit 1
}
