# Routed timing, clock tree and area of one corner, for the run summary

source [file dirname [info script]]/corner_libs.tcl
set corner $::env(CORNER_NAME)
read_corner_libs $corner
read_db $::env(DB)
# Functional-mode constraints as sign-off reads them, port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -digits 1

# Slack in ps; the timer answers in seconds
proc slack_ps {command min_max} {
  return [format %.1f [expr {[sta::$command $min_max] * 1e12}]]
}
set setup_worst [slack_ps worst_slack_cmd max]
puts "SUMMARY ${corner}_setup_wns_ps [expr {min(0.0, $setup_worst)}]"
puts "SUMMARY ${corner}_setup_worst_slack_ps $setup_worst"
puts "SUMMARY ${corner}_setup_tns_ps [slack_ps total_negative_slack_cmd max]"
puts "SUMMARY ${corner}_hold_worst_slack_ps [slack_ps worst_slack_cmd min]"
puts "SUMMARY ${corner}_hold_tns_ps [slack_ps total_negative_slack_cmd min]"

# Insertion delay at every register and SRAM clock pin, late and early, for
# each clock. Skew is the spread of the late arrivals at registers alone; the
# timer's own figure also counts the clock gates' pins. Hardened blocks are
# reported apart, at their clock pins.
set block [ord::get_db_block]
set block_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {clk clk_tbu clk_fab}} {
      set pin [get_pins [$inst getName]/[$mterm getName]]
      if {[string match fakeram* [$master getName]]} {
        lappend sram_pins $pin
      } else {
        lappend block_pins $pin
      }
    }
  }
}

proc arrival_range {pins} {
  set earliest 1e9
  set latest 0
  set late_first 1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set late_first [expr {min($late_first, $late)}]
  }
  return [list $earliest $latest [expr {$latest - $late_first}]]
}

set sinks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend registers $pin
    }
  }
  set pins $registers
  foreach pin $sram_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend pins $pin
    }
  }
  incr sinks [llength $pins]
  lassign [arrival_range $pins] earliest latest
  lassign [arrival_range $registers] -> -> skew
  puts "SUMMARY ${corner}_${name}_insertion_min_ps [format %.1f $earliest]"
  puts "SUMMARY ${corner}_${name}_insertion_max_ps [format %.1f $latest]"
  puts "SUMMARY ${corner}_${name}_skew_ps [format %.1f $skew]"
}
puts "SUMMARY ${corner}_clock_sinks $sinks"

if {[llength $block_pins] > 0} {
  foreach pin $block_pins {
    puts "SUMMARY ${corner}_block_pin_[get_full_name $pin]_ps [format %.1f [get_property $pin arrival_max_rise]]"
  }
  lassign [arrival_range $block_pins] earliest latest
  puts "SUMMARY ${corner}_block_pin_min_ps [format %.1f $earliest]"
  puts "SUMMARY ${corner}_block_pin_max_ps [format %.1f $latest]"
}

report_clock_skew -digits 1
with_output_to_variable skew_report { report_clock_skew -setup -digits 1 }
set timer_skew 0.0
foreach line [split $skew_report "\n"] {
  if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> skew]} {
    set timer_skew [expr {max($timer_skew, $skew)}]
  }
}
puts "SUMMARY ${corner}_timer_skew_ps $timer_skew"

# Area
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {$type in {CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {$type ne "CORE_WELLTAP" && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "SUMMARY ${corner}_core_area_um2 [format %.1f $core_area]"
puts "SUMMARY ${corner}_core_size_um [format %.2fx%.2f [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]"
puts "SUMMARY ${corner}_utilization_pct [format %.1f [expr {100.0 * $used_area / $core_area}]]"
puts "SUMMARY ${corner}_cells [format %d $cells]"
puts "SUMMARY ${corner}_cell_area_um2 [format %.1f $cell_area]"
