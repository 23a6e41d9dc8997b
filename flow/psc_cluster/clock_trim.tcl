# clock trim of the routed cluster (make cluster-clock-trim, variant trim; and the ECO revision's, variant eco_trim)
# the pads in front of the tiles' clock pins are BUFx2 cells of the low threshold voltage. Swapped for the same
# buffer of the regular (R) or the super-low (SL) threshold voltage, a pad becomes slower or faster by a few
# picoseconds with the same outline, pins and wires, so the trim changes no placement and no route. PSC_CLOCK_TRIM
# lists the swaps as pairs of instance and master (flow/flow.mk gives the list and the measurement it rests on).
# A pair whose instance is missing, is not a balance pad of a tile's chain, or whose master has another outline or
# other pin shapes stops the step; a pad that already has its master is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_source.sdc
set block [ord::get_db_block]
set db [ord::get_db]
# the routed database holds the LVT and RVT cells; the trim's variant reads the SLVT library as well (config.mk),
# whose abstracts are added here
if {[$db findMaster BUFx2_ASAP7_75t_SL] == "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc psc_trim_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set swaps $::env(PSC_CLOCK_TRIM)
if {[llength $swaps] % 2 != 0} {
  utl::error FLW 1030 "PSC_CLOCK_TRIM holds an odd number of words: $swaps"
}
set swapped 0
foreach {name target} $swaps {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 1031 "clock trim: no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $target]
  if {$new == "NULL"} {
    utl::error FLW 1031 "clock trim: no master $target"
  }
  # a pad of a tile's chain: a balance buffer whose output net feeds one buffer or one tile's clock pin
  set out [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] {
    if {[$iterm getIoType] != "INPUT"} continue
    set iterm
  }]
  set ok [expr {[string match psc_clkbal_* $name] && [string match BUFx2_ASAP7_75t_* [$old getName]] &&
                [string match BUFx2_ASAP7_75t_* $target] && [llength $loads] == 1}]
  if {$ok} {
    set load [lindex $loads 0]
    set load_master [[$load getInst] getMaster]
    set ok [expr {[string match BUFx2_ASAP7_75t_* [$load_master getName]] || [$load_master getName] == "psc_tile"}]
  }
  if {!$ok} {
    utl::error FLW 1032 "clock trim: $name ([$old getName]) is not a balance pad of a tile's clock chain"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [psc_trim_shapes $old] != [psc_trim_shapes $new]} {
    utl::error FLW 1033 "clock trim: $target differs from [$old getName] in outline or pin shapes"
  }
  if {$old == $new} {
    utl::info FLW 1034 "clock trim: $name is a $target already"
    continue
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $touch
  incr swapped
  utl::info FLW 1035 "clock trim: $name [$old getName] -> $target"
}
utl::info FLW 1036 "clock trim: $swapped of [expr {[llength $swaps] / 2}] pads swapped"
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_source.sdc $::env(RESULTS_DIR)/6_final.sdc
