# Wire values, loaded by every step of the flow

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is routed from M5 up, whose resistance is under half of the
# platform's clock-wire figure.
set_wire_rc -clock -layer M5

# The kit leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
