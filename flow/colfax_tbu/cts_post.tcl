# Top, after the clock tree
set scripts [file normalize [file dirname [info script]]/../scripts]
source $scripts/clock_trunk.tcl
source $scripts/balance_slice_clocks.tcl
source $scripts/cts_post.tcl
