# Placed timing and area at the slow corner

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs slow
read_db $::env(DB)
read_sdc [file rootname $::env(DB)].sdc
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

# scan_en is timed in the flow only to get a buffer tree, so the worst
# functional paths are shown apart from it
puts "\nWorst paths not from scan_en"
set starts [all_registers -clock_pins]
foreach pin [get_pins -quiet {*/clk */clk_tbu */clk_fab}] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    lappend starts $pin
  }
}
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} {
    lappend starts $port
  }
}
report_checks -path_delay max -from $starts -group_path_count 5 -format end
report_checks -path_delay max -from $starts -fields {slew capacitance fanout} -digits 1
with_output_to_variable violations {
  report_checks -path_delay max -from $starts -slack_max 0 -group_path_count 100000 -format end
}
set total 0.0
set count 0
foreach line [split $violations "\n"] {
  if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
    set total [expr {$total + $slack}]
    incr count
  }
}
puts [format "not from scan_en: %d endpoints fail, TNS %.1f ps" $count $total]

puts "\nDesign"
report_design_area
report_wns
report_tns
