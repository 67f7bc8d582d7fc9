# Design rules again after hold repair

# Hold repair on the global routes adds its buffers after design repair has
# run there, and nothing checks their slew. In one slice build a hold buffer
# drove one write-data bit to four macros 169 um apart with 337 ps of slew at
# the slow corner, over the Liberty limit of 320 ps. The slice alone runs
# this: in the top it buffered and resized over 300 nets after timing repair
# and took 51 ps from the reset path to the master ports' ready.
global_route -start_incremental
estimate_parasitics -global_routing

# Input ports that drive logic
# Timing repair may rebuild a cone of logic behind an input's port buffer and
# join the port to a gate of it (seen on the walk request ready of the
# derivative's slice). Such a port gets its buffer back, of the cell that
# placement gives the ports, so that every input meets a buffer or an
# inverter first.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  set name [$bterm getName]
  insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer_$name -net_name port_net_$name
  incr port_buffers
}
utl::info FLW 978 "$port_buffers input ports took a buffer back."

repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
