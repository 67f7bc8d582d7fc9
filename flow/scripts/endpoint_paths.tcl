# Failing endpoints of a saved stage (and, with SLACK_MAX, the nearly failing), one line each, for scripts/endpoint_classes.py
#
# DB is a database at or after global route, SDC a level's functional
# constraints as sign-off reads them, CORNER_NAME slow (setup) or fast (hold).
# Parasitics come from the global route that the database holds, or from
# placement when ESTIMATE=placement. Each line gives the path's slack, its
# start and end, the arrival at its start (port delay or clock latency), the
# sums of cell, wire and macro delay along it, its hold buffers and the slice
# pins it crosses:
#   PATH <check> <slack> <start> <end> <start_arrival> <cells> <wires> <macro> <hold_buffers> <crossed>
# Times are in ps.

source [file dirname [info script]]/corner_libs.tcl
set corner $::env(CORNER_NAME)
read_corner_libs $corner
read_db $::env(DB)
set placed [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"}]

# A placed database has no clock tree yet, so its clocks stay ideal
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  if {![grt::have_routes]} {
    utl::error FLW 990 "$::env(DB) holds no global route; set ESTIMATE=placement for a placed database."
  }
  estimate_parasitics -global_routing
  set_propagated_clock [all_clocks]
}

set check [expr {$corner eq "fast" ? "min" : "max"}]
set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]
# SLACK_MAX (ps) lists passing endpoints up to that slack too, so that a
# class without failures still shows its worst path
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

# The timer answers in the SDC's units, ps
proc ps {value} {
  return [format %.1f $value]
}

set paths [find_timing_paths -path_delay $check -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
puts "ENDPOINTS $check [llength $paths] with slack up to $slack_max, limit $limit"
foreach path $paths {
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set macro 0.0
  set hold_buffers 0
  set crossed {}
  set previous ""
  set previous_arrival 0.0
  set start_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set start_arrival $arrival
    } else {
      set step [expr {$arrival - $previous_arrival}]
      set inst ""
      if {[get_property $pin is_port] == 0} {
        set inst [get_cells -of_objects $pin]
      }
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        if {[get_property $inst is_macro]} {
          set macro [expr {$macro + $step}]
        } else {
          set cells [expr {$cells + $step}]
        }
        if {[string match hold* [get_name $inst]]} {
          incr hold_buffers
        }
      } else {
        set wires [expr {$wires + $step}]
      }
      if {$inst ne "" && [get_property $inst is_macro] && ![string match fakeram* [get_property $inst ref_name]]} {
        lappend crossed [get_full_name $pin]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [join [list PATH $check [ps [get_property $path slack]] $start $end [ps $start_arrival] [ps $cells] \
    [ps $wires] [ps $macro] $hold_buffers [expr {[llength $crossed] ? [join [lsort -unique $crossed] ,] : "-"}]] "\t"]
}
puts "ENDPOINTS done"
