read_db $::env(PSC_DB)

# taps, fill and decaps have no signal pin and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}

# broken chain
# the named cell loses its clock, so the shift must fail from that point on
if {[info exists ::env(PSC_SCAN_BREAK)] && $::env(PSC_SCAN_BREAK) ne ""} {
  set inst [[ord::get_db_block] findInst $::env(PSC_SCAN_BREAK)]
  if {$inst == "NULL"} {
    error "no instance $::env(PSC_SCAN_BREAK) to break"
  }
  [$inst findITerm CLK] disconnect
  puts "scan_break [$inst getName]"
}

write_verilog -remove_cells $physical $::env(PSC_NETLIST)
puts "scan_netlist [[ord::get_db_block] getName] [llength [[ord::get_db_block] getInsts]] instances"
