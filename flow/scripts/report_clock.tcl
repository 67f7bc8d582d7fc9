# Clock tree insertion delay and skew at the slow corner

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs slow
read_db $::env(DB)
read_sdc [file rootname $::env(DB)].sdc
source [file dirname [info script]]/parasitics.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

# Insertion delay at every register and SRAM clock pin, late and early
set block [ord::get_db_block]
set pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend pins [get_pins [$inst getName]/clk]
  }
}
set latest 0
set earliest 1e9
set sram_latest 0
set sram_earliest 1e9
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match */clk [get_full_name $pin]]} {
    set sram_latest [expr {max($sram_latest, $late)}]
    set sram_earliest [expr {min($sram_earliest, $early)}]
  }
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
}
puts [format "clock sinks %d" [llength $pins]]
puts [format "insertion delay, latest  %.1f ps" $latest]
puts [format "insertion delay, earliest %.1f ps" $earliest]
puts [format "SRAM clock pins %.1f to %.1f ps" $sram_earliest $sram_latest]
puts [format "spread of arrivals %.1f ps" [expr {$latest - $earliest}]]
report_wns
report_tns
