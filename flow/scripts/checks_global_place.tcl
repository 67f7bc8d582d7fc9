# Flow checks on the global placement
source [file dirname [info script]]/flow_checks.tcl
run_flow_checks 0
