# Area, hold buffers and slack of a globally routed level, for judging trials

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $::env(CORNER_NAME)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_buffers 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
report_design_area
puts [format "GRT %s cells %d hold_buffers %d slvt_pct %.1f setup %.1f hold %.1f tns %.1f" $::env(CORNER_NAME) \
  $cells $hold_buffers [expr {100.0 * $slvt / $cells}] [worst_slack -max] [worst_slack -min] \
  [total_negative_slack -max]]
