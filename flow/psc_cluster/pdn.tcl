# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps against the tiles
# Sign-off draws a tile's current at the middle of each of its M6 pins, and a pin is 0.288 um wide (1.3 ohm/um),
# so each VSS and VDD strap pair is centred on that middle. The pitch is the nearest to 10.3 um that divides the
# distance between the two columns' middles, and the offset puts a pair on the western middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "psc_tile"} {
    set pins [[$inst findITerm VDD] getBBox]
    lappend middles [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique [lmap middle $middles {expr {round($middle * 1000) / 1000.0}}]]
if {[llength $middles] != 2} {
  utl::error FLW 950 "expected two tile columns, found pin middles at $middles"
}
set span [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m7_pitch [expr {round($span / round($span / 10.3) * 1000) / 1000.0}]
set m7_offset [expr {round(fmod([lindex $middles 0] - $core_x - 0.544, $m7_pitch) * 1000) / 1000.0}]
utl::info FLW 951 "M7 strap pairs at [format %.4f $m7_pitch] um pitch, offset [format %.4f $m7_offset] um"

# core grid
# M5 and M6 serve the cells in the channels and the top slot. M8 and M9 carry no signal, so they form a mesh of the
# widest straps at the wide-metal spacing (1.0 um for 2.0 um wires), with the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows, so both connections get an explicit cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tile -voltage_domains CORE -macro -cells psc_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
