# DEF of a saved step, for the picture, the floorplan check and sign-off

read_db $::env(DB)
write_def [file rootname $::env(DB)].def
