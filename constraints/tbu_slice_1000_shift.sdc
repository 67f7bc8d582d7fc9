# Slice, 1000 MHz grade, scan shift mode (shift runs at 100 MHz in both grades)

set constraints_dir [expr {[info exists ::env(FLOW_SDC)] ? [file dirname $::env(FLOW_SDC)] : "constraints"}]
source [file join $constraints_dir grade_1000.sdc]
source [file join $constraints_dir tbu_slice_shift_body.sdc]
