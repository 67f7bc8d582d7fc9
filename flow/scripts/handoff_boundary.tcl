# Worst setup and hold slack at each port of a level, timed either on its
# routed netlist or on its timing model in a wrapper

# The kit's own Liberty gives this warning on every output-pin timing group.
suppress_msg 1212

foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}

# One line a port: PORT name direction setup_slack hold_slack (ps, or none
# where no constrained path starts or ends at the port)
proc worst_slack_at {port direction delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.2f $worst]
  }
  return $worst
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  puts "PORT $name $direction [worst_slack_at $port $direction max] [worst_slack_at $port $direction min]"
}
puts "BOUNDARY DONE"
