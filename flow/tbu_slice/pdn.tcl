# Slice power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps pass over the SRAMs, whose M4 supply pins they pick up every
# 2.16 um, and the M6 straps are the slice's supply pins, on which the top's
# M7 straps land.
# The M5 offset is 1.14 um rather than half the pitch, which sets every
# other VDD strap 0.144 um clear of the north pins (M5, 0.48 um pitch, at
# 0.156 um past a multiple of it). At 1.08 um every VDD strap lay within
# 0.084 um of a pin, no via reached the top VDD rail, and that rail was fed
# only from each channel's end.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.14
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
