# Slice flow constraints with two faults: a port name that matches nothing,
# and cfg_ack left without a timed path
source [file join [file dirname [info script]] ../../../constraints/tbu_slice_flow.sdc]
set_false_path -to [get_ports cfg_ack]
set_input_delay 100 -clock clk_tbu [get_ports cfg_nothing]
