# closing step of the post-route fix: the last setup and slew misses of a routed, extracted database
#
# Setup: on the paths that still miss at SS, hold buffers take most of the delay (four HB4xp67 on job_tdata[33] to
# u_job_dispatch.slot_data[1][25], 0.45 ns of its 0.51 ns at SS in fix2; sign-off -23 ps). The hold repairs size
# them for the fast corner's worst endpoint of each port, so that most endpoints behind them keep more hold slack
# than they need. Each hold buffer on a missing path is stepped down the HB4, HB3, HB2, HB1 ladder while the hold
# slack through it, with the fast corner's delays, stays at or above PSC_FIX_CLOSE_HOLD_MARGIN_PS; a step that
# breaks it is taken back.
#
# Slew: a net over PSC_FIX_CLOSE_SLEW_PS at a load is listed for the route step, which gives it box guides with the
# blocks cut out on the layers that they block. In fix2, u_payoff/net23703 (wire23705 north of u_tile2 to wire22348
# south of it, 0.492 ns at SS in sign-off) had been routed round the tile on M4 and M2 (168 um of M4) instead of over
# it on M7, since the global route's guides of the repair's new net left M7 out.

proc psc_hold_ladder {master_name} {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $master_name all size flavour]} {
    return {}
  }
  set smaller {}
  for {set step [expr {$size - 1}]} {$step >= 1} {incr step -1} {
    lappend smaller HB${step}xp67_ASAP7_75t_$flavour
  }
  return $smaller
}

proc psc_close_setup {margin_ps} {
  set swapped 0
  set tried [dict create]
  # the endpoints are read afresh for each one, since the path objects of one search do not outlive the next
  set ends [lmap pe [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack] {get_full_name [$pe pin]}]
  utl::info FLW 1013 "[llength $ends] endpoints miss setup before the hold buffers are stepped down"
  foreach end $ends {
    set pe [lindex [find_timing_paths -path_delay max -to [get_pins $end] -endpoint_path_count 1] 0]
    if {$pe == "" || [$pe slack] >= 0} {
      continue
    }
    set buffers {}
    foreach pin [[$pe path] pins] {
      if {[$pin is_driver]} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst != "NULL" && [llength [psc_hold_ladder [[$inst getMaster] getName]]]} {
          lappend buffers [$inst getName]
        }
      }
    }
    foreach name $buffers {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [[ord::get_db_block] findInst $name]
      set original [[$inst getMaster] getName]
      set kept $original
      foreach smaller [psc_hold_ladder $original] {
        replace_cell [get_cells $name] $smaller
        set hold [get_property [get_pins $name/Y] slack_min]
        if {$hold < $margin_ps} {
          replace_cell [get_cells $name] $kept
          break
        }
        set kept $smaller
      }
      if {$kept != $original} {
        incr swapped
        utl::info FLW 1014 "$name $original -> $kept, hold through it\
          [format %.1f [get_property [get_pins $name/Y] slack_min]] ps"
      }
      if {[get_property [get_pins $end] slack_max] >= 0} {
        break
      }
    }
  }
  return $swapped
}

proc psc_close_slew_nets {limit_ps long_um} {
  set block [ord::get_db_block]
  set long [expr {$long_um * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $long} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $limit_ps} {
        lappend nets [$net getName]
        utl::info FLW 1015 "[$net getName]: [format %.1f $slew] ps at [[$iterm getInst] getName]"
        break
      }
    }
  }
  return $nets
}
