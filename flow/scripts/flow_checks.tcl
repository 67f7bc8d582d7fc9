# Flow checks after placement, run by the placement hooks

proc flow_failure {text} {
  lappend ::flow_failures $text
  utl::warn FLW 951 $text
}

proc unconstrained {slack} {
  return [expr {$slack eq "INF" || $slack > 1e29}]
}

proc run_flow_checks {cells_legal} {
  set block [ord::get_db_block]
  set ::flow_failures {}

  # Constraints that match nothing
  if {![file readable $::env(FLOW_SDC)]} {
    flow_failure "Flow constraints $::env(FLOW_SDC) can't be read."
  } else {
    with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
    foreach line [split $sdc_log "\n"] {
      if {[regexp {not found|does nothing|matches nothing|no matching} $line]} {
        flow_failure "Constraint matches nothing: $line"
      }
    }
  }

  # Unconstrained endpoints and inputs
  estimate_parasitics -placement
  set loose {}
  set unused 0
  foreach pin [sta::endpoints] {
    if {![unconstrained [get_property $pin slack_max]]} {
      continue
    }
    # An output pin that drives nothing ends no path
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      continue
    }
    # A hard block's input without a check in its model is unused inside it
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set checked 0
      foreach edge [get_timing_edges -to $pin] {
        if {[string first "$cell/" [get_full_name [get_property $edge from_pin]]] == 0} {
          set checked 1
        }
      }
      if {!$checked} {
        incr unused
        continue
      }
    }
    lappend loose [get_full_name $pin]
  }
  if {$unused > 0} {
    utl::info FLW 954 "$unused hard block inputs have no check in the block's model and are not timed."
  }
  foreach port [all_inputs] {
    if {[llength [get_property $port clocks]] > 0} {
      continue
    }
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[unconstrained [get_property $port slack_max]]} {
      lappend loose [get_full_name $port]
    }
  }
  if {[llength $loose] > 0} {
    flow_failure "[llength $loose] unconstrained endpoints or inputs, such as [lrange $loose 0 9]."
  }

  # Macros
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x128"} {
      flow_failure "[$inst getName] uses the withdrawn fakeram_256x128."
    }
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      flow_failure "Macro $name stands in [$inst getOrient]: only R0, R180, MX and MY can be built."
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_failure "Macro $name is not fixed ([$inst getPlacementStatus])."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_failure "Macro $name lies outside the core."
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_failure "Macros $name and [$other getName] overlap."
      }
    }
    lappend macros $inst
  }
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster fakeram_256x128] ne "NULL"} {
      flow_failure "The withdrawn fakeram_256x128 is loaded from [$lib getName]."
    }
  }

  # Supply pins on a net of their kind
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    flow_failure "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]."
  }

  # The grid reaches every supply pin. Before legalization the cells are not
  # yet on the rails, so only the grid and the macros are checked then.
  set options [expr {$cells_legal ? {} : {-floorplanning}}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      flow_failure "Supply net [$net getName] fails the grid check: $message"
    }
  }

  if {[llength $::flow_failures] > 0} {
    utl::error FLW 952 "[llength $::flow_failures] flow checks failed."
  }
  utl::info FLW 953 "Flow checks passed: constraints, endpoints, macros and supplies."
}
