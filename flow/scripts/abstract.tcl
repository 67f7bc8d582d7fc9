# Views of the routed slice for the top

# One corner a session: with several loaded, every view would take the slow
# clock-to-output.

source [file dirname [info script]]/corner_libs.tcl
set corner $::env(CORNER_NAME)
read_corner_libs $corner
read_db $::env(DB)
read_sdc $::env(VIEW_SDC)
source [file dirname [info script]]/parasitics.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The top supplies the source latency, so the model holds the slice's own
set_clock_latency -source 0 [all_clocks]
# The cell is the slice's module (the derivative's has a name of its own), and
# the files keep the level's name
set cell $::env(SLICE_MODULE)
write_timing_model -library_name ${cell}_${corner} -cell_name $cell $::env(OUT)/tbu_slice_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/tbu_slice.lef

  # Mean latency of the registers from the clock pin, which the top balances
  # its own registers to
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_tbu -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 995 "The slice has no register on clk_tbu."
  }
  set handle [open $::env(OUT)/tbu_slice_clock.txt w]
  puts $handle [format "register_latency_mean_ps %.1f" [expr {$total / $count}]]
  close $handle
}
