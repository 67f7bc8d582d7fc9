# Pin placement from the floorplan generator's sites

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $::floorplan_pins $name]} {
    utl::error FLW 901 "Port $name has no site in the floorplan."
  }
  lassign [dict get $::floorplan_pins $name] side layer x y
  if {$side in {N S}} {
    set size $::floorplan_pin_size
  } else {
    set size [lreverse $::floorplan_pin_size]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
  incr placed
}

if {$placed != [dict size $::floorplan_pins]} {
  utl::error FLW 902 "The floorplan names [dict size $::floorplan_pins] pins, the netlist has $placed."
}
utl::info FLW 903 "Placed $placed pins."
