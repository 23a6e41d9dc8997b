# sheet resistances of the extraction rules for the mesh layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# notch obstructions
# The L-shaped die leaves obstructions on the threshold-voltage layers over the notch that the database marks as
# reserved, and the flow's final report stops when it deletes obstructions for the DEF (ODB-1111). They lose the
# mark here, so that the DEF is written without them, as without every other obstruction.
set notch_obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr notch_obstructions
  }
}
utl::info FLW 975 "$notch_obstructions reserved obstructions released for the final DEF"

# port net names
# Port buffering leaves a tied output's old net with the port's name while the port moves to the buffer's output,
# and the written netlist then joins the two (a loop through the buffer and two drivers on the port). Such a net is
# renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net != "NULL" && $net != [$bterm getNet]} {
    set new_name "[regsub -all {[][]} [$bterm getName] _]driver"
    $net rename $new_name
    utl::info FLW 976 "net [$bterm getName] renamed $new_name, since the port is on [[$bterm getNet] getName]"
  }
}
