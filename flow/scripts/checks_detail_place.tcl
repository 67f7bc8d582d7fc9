# Flow checks on the legal placement
source [file dirname [info script]]/flow_checks.tcl
run_flow_checks 1
