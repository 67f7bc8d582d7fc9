# Top, after global route

# The trunk's routed wires put the east slices' clock pins about 15 ps later
# than the placement estimate did, so the leaf buffers are balanced again on
# the global routes, and the nets of the changed buffers are routed anew.
set scripts [file normalize [file dirname [info script]]/../scripts]
global_route -start_incremental
set ::slice_clock_parasitics -global_routing
source $scripts/balance_slice_clocks.tcl
global_route -end_incremental
estimate_parasitics -global_routing
