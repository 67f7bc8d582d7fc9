# Views of the routed top for chip integration

# One corner a session, as for the slice's views
source [file dirname [info script]]/corner_libs.tcl
set corner $::env(CORNER_NAME)
read_corner_libs $corner
read_db $::env(DB)
read_sdc $::env(VIEW_SDC)
source [file dirname [info script]]/parasitics.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The chip's clock tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name colfax_tbu_${corner} -cell_name colfax_tbu $::env(OUT)/colfax_tbu_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/colfax_tbu.lef
}
