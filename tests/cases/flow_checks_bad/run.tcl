# Flow checks on a damaged copy of the placed slice: a macro turned R90, a
# cell's supply pin taken off its net, and the faulty constraints beside this
# file. The checks must stop with all four kinds of fault.

source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_corner_libs slow
read_db $::env(DB)
read_sdc [file rootname $::env(DB)].sdc
source $::env(FLOW_DIR)/scripts/parasitics.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

set ::env(FLOW_SDC) [file dirname [info script]]/bad.sdc
source $::env(FLOW_DIR)/scripts/flow_checks.tcl
run_flow_checks 1
