set design $::env(PSC_DESIGN)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(PSC_OUT)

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

# netlist and wires
# there is no routing yet, so the wires are the placement estimate with the platform's layer values
read_db $::env(PSC_RESULTS)/$::env(PSC_STAGE).odb
source $kit/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PSC_OUT)/$design.spef

# taps and other cells without a timing view stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PSC_OUT)/$design.v
puts "level_netlist $design [llength [get_cells *]] instances"
