# Flat timing of the top with its slices, one mode at one corner

set corner $::env(FLAT_CORNER)
set code [dict get {slow SS fast FF} $corner]
set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE) corner $corner"

# Libraries of the cells in use
# The SRAMs have one typical view for every corner, derated below.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Netlists of both levels, linked flat
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} { error "no instance $instance in $::env(FLAT_TOP)" }
}

# Parasitics, each slice's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Constraints of the top, with the tree built
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slices' 128x64 is not in the top's constraints, and gets the same 10%
# as every SRAM with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(FLAT_TOP_SPEF)

# Slack
foreach {check side} {setup max hold min} {
  puts $report "$check wns [format %.2f [worst_slack -$side]] tns [format %.2f [total_negative_slack -$side]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Clock arrival at every register and macro clock pin, late, rising edge
if {$corner eq "slow"} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin clocks] eq "" || $arrival eq ""} {
      puts $report "insertion unclocked [get_full_name $pin]"
      continue
    }
    set master [get_property [$pin instance] ref_name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    puts $report "insertion pin [get_full_name $pin] [format %.2f $arrival] $master $clock"
    incr count
  }
  puts $report "insertion pins $count"
}
puts $report "end"
close $report
