# Hold buffers of a routed level that their paths no longer need
#
# Hold repair after the tree places its buffers from placement wires, and a
# buffer on a path shared by several endpoints pads them all. A buffer is
# picked when the fast corner's hold slack at each of its loads, less the
# delay from its input to that load and a guard, stays above the flow's hold
# margin. Buffers are tried from the largest slack down, and each one picked
# takes no time in this session from then on, so that later picks on the
# same paths see it gone. The joined net's wire and the driver's larger load
# are left out, which only adds to the hold slack.

source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_corner_libs fast
read_db $::env(DB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

set margin $::env(HOLD_SLACK_MARGIN)
set guard 2.0

# A buffer whose nets reach a port stays, since every port meets a buffer
proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# With a list of buffers on paths that miss setup, only those are tried
set allowed {}
if {[info exists ::env(HOLD_ECO_ONLY)]} {
  set handle [open $::env(HOLD_ECO_ONLY)]
  set allowed [split [string trim [read $handle]] "\n"]
  close $handle
}

set candidates {}
foreach cell [get_cells hold*] {
  if {[info exists ::env(HOLD_ECO_ONLY)] && [lsearch -exact $allowed [get_property $cell name]] < 0} {
    continue
  }
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {$slack < 1e6} {
    lappend candidates [list $slack [get_property $cell name]]
  }
}

set picked {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  if {[on_port $inst]} {
    continue
  }
  set cell [get_cells $name]
  set in_pin [get_pins -of_objects $cell -filter "direction == input"]
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]

  # Slack at each load once the buffer and its wire take no time
  set loads [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"]
  set predicted 1e9
  foreach load $loads {
    set slack [get_property $load slack_min]
    if {$slack > 1e6} {
      continue
    }
    set gain [expr {max([get_property $load arrival_min_rise] - [get_property $in_pin arrival_min_rise], \
                        [get_property $load arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
    set predicted [expr {min($predicted, $slack - $gain)}]
  }
  if {$predicted > 1e6 || $predicted < $margin + $guard} {
    continue
  }

  # Picked: its arcs take no time from here on
  set_assigned_delay -cell -from $in_pin -to $out_pin 0
  foreach load $loads {
    set_assigned_delay -net -from $out_pin -to $load 0
  }
  lappend picked [format "%s %.1f" $name $predicted]
}

set handle [open $::env(ECO_DIR)/hold_picked.txt w]
foreach line $picked {
  puts $handle $line
}
close $handle
utl::info FLW 976 "[llength $picked] hold buffers picked."
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
