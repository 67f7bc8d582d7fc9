# Timing model of one level, mode and corner for chip integration

# One corner a session: with several loaded, every model would take the slow
# clock-to-output.
set level $::env(LEVEL)
set corner $::env(CORNER_NAME)
set mode $::env(MODE)

# Libraries
foreach file $::env(CELL_LIBS) {
  read_liberty $file
}
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}

# Routed level with the sign-off extraction
read_db $::env(DB)
read_spef $::env(SPEF)

# The mode's hand-off constraints, without the clock ports' driving cells,
# which write_timing_model would count into every arc
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The level above supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_${mode}_${corner} -cell_name $level $::env(OUT)
