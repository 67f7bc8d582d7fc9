# Hold buffers on paths that miss setup at the slow corner, for a hold ECO
# that is to mend setup alone

source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_corner_libs slow
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

set handle [open $::env(ECO_DIR)/hold_setup.txt w]
set count 0
foreach cell [get_cells hold*] {
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
  if {$slack < 0} {
    puts $handle [get_property $cell name]
    incr count
  }
}
close $handle
utl::info FLW 974 "$count hold buffers lie on paths that miss setup."
