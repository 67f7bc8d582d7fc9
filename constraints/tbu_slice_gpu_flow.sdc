# Slice, GPU derivative at the 850 MHz grade's clocks and budgets, with scan_en
# left free (read by the layout flow, and by the functional mode below)

# The layout flow reads this file from its own folder; everything else reads
# it from the project's root.
set constraints_dir [expr {[info exists ::env(FLOW_SDC)] ? [file dirname $::env(FLOW_SDC)] : "constraints"}]
source [file join $constraints_dir grade_850.sdc]
source [file join $constraints_dir tbu_slice_body.sdc]

# Hold into the SRAMs. In the derivative's slice the write data of a bank
# SRAM ended the final stage 7.5 ps short of hold, on a path of a register
# and an inverter with no hold buffer, the SRAM clocked 20 ps after the
# register, although hold repair after global routing keeps 16 ps in hand.
# The layout flow therefore takes 20 ps more hold uncertainty at every SRAM
# clock pin, so that hold repair delays the SRAMs' inputs further. Sign-off
# and flat timing keep the budget's 10 ps, while the layout's own reports,
# which set FLOW_SDC, count the margin too.
if {[info exists ::env(FLOW_SDC)]} {
  set_clock_uncertainty -hold 30 [get_pins *u_macro/clk]
}
