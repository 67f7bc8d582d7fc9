# Picked hold buffers taken out of a routed level, and their nets routed
# again
#
# The global router is started in incremental mode before the netlist
# changes, so that it routes only the joined nets once their old wires are
# taken out. Fill cells close the freed sites.

source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_corner_libs slow
read_db $::env(DB_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FASTROUTE_TCL)

global_route -start_incremental

set drivers {}
set removed 0
set handle [open $::env(ECO_DIR)/hold_picked.txt]
foreach line [split [read $handle] "\n"] {
  set name [lindex $line 0]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: picked buffer $name is not in the database"
  }
  set driver_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver_iterm $other
        }
      }
    }
  }
  if {$driver_iterm eq ""} {
    error "ECO: no driver found for picked buffer $name"
  }
  lappend drivers [list [[$driver_iterm getInst] getName] [[$driver_iterm getMTerm] getName]]
  remove_buffers [get_cells $name]
  incr removed
}
close $handle

# The joined nets, from drivers that are still there: a driver that was
# itself taken out left its own driver's net in the list
set touched {}
foreach driver $drivers {
  set inst [$block findInst [lindex $driver 0]]
  if {$inst ne "NULL"} {
    lappend touched [[$inst findITerm [lindex $driver 1]] getNet]
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $::env(FILL_CELLS)
global_route -end_incremental -verbose
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "ECO: $antenna_violations antenna violations"
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
utl::info FLW 975 "$removed hold buffers taken out, [llength $touched] nets routed again."
write_db $::env(DB_OUT)
