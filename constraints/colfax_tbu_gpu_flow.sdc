# Top, GPU derivative at the 850 MHz grade's clocks and budgets, with scan_en
# left free (read by the layout flow, and by the functional mode below)

# The layout flow reads this file from its own folder; everything else reads
# it from the project's root.
set constraints_dir [expr {[info exists ::env(FLOW_SDC)] ? [file dirname $::env(FLOW_SDC)] : "constraints"}]
source [file join $constraints_dir grade_850.sdc]
source [file join $constraints_dir colfax_tbu_body.sdc]
