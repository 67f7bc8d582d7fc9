# Top, after global route

# The routed wires move the top's registers and the slice clock pins apart
# from the placement estimate, so the slice pins are balanced again on the
# global routes. Buffers that this adds are legalized, and the nets of the
# changed buffers are routed anew.
set scripts [file normalize [file dirname [info script]]/../scripts]
global_route -start_incremental
set ::slice_clock_parasitics -global_routing
source $scripts/balance_slice_clocks.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
