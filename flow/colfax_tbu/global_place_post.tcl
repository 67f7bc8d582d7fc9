# Top, after global placement
set scripts [file normalize [file dirname [info script]]/../scripts]
source $scripts/port_nets.tcl
source $scripts/place_reset_stages.tcl
source $scripts/checks_global_place.tcl
