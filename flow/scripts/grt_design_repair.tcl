# Design rules again after hold repair

# Hold repair on the global routes adds its buffers after design repair has
# run there, and nothing checks their slew. In one slice build a hold buffer
# drove one write-data bit to four macros 169 um apart with 337 ps of slew at
# the slow corner, over the Liberty limit of 320 ps. The slice alone runs
# this: in the top it buffered and resized over 300 nets after timing repair
# and took 51 ps from the reset path to the master ports' ready.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
