# Top, GPU derivative, scan shift mode (shift runs at 100 MHz in both grades)

set constraints_dir [expr {[info exists ::env(FLOW_SDC)] ? [file dirname $::env(FLOW_SDC)] : "constraints"}]
source [file join $constraints_dir grade_850.sdc]
source [file join $constraints_dir colfax_tbu_shift_body.sdc]
