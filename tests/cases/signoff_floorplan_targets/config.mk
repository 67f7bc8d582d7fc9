# Flow settings of the bad top floorplan case, which agree with its floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
