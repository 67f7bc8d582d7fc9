# Routing obstructions for the slices' metal beyond their outline, before
# global route
#
# Each slice's supply rails along its north and south edges, and the grid's
# via pads and strap ends on them, reach up to 23 nm past its outline, where
# the slice's LEF, clipped to the outline, does not show them. Each rectangle
# that flow/beyond_outline.py wrote from the slice's GDS becomes an
# obstruction at every slice, on the routing layers from MIN_ROUTING_LAYER to
# MAX_ROUTING_LAYER and the cuts between them, so that the router keeps its
# spacing from that metal. M1 and V1 lie below the top's routing layers and
# within the slices' halo, where the top places no cell.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc routed_layer {layer lowest highest} {
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    return [expr {$level >= $lowest && $level <= $highest}]
  }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below eq "NULL" || $above eq "NULL"} {
      return 0
    }
    return [expr {[$below getRoutingLevel] >= $lowest && [$above getRoutingLevel] <= $highest}]
  }
  return 0
}

set beyond_file $::env(SLICE_VIEWS)/tbu_slice_beyond.txt
if {![file exists $beyond_file]} {
  utl::error FLW 1011 "No list of the slice's metal beyond its outline at $beyond_file."
}
set handle [open $beyond_file]
set rectangles {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5} {
    utl::error FLW 1012 "Unreadable line in $beyond_file: $line"
  }
  lappend rectangles $line
}
close $handle

set slices 0
set made 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(SLICE_MODULE)} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 1013 "Slice [$inst getName] is placed [$inst getOrient]; only R0 is handled."
  }
  incr slices
  lassign [$inst getOrigin] origin_x origin_y
  foreach rectangle $rectangles {
    lassign $rectangle name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 1014 "Layer $name of $beyond_file is not in the technology."
    }
    if {![routed_layer $layer $lowest $highest]} {
      continue
    }
    odb::dbObstruction_create $block $layer \
      [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}] \
      [expr {$origin_x + round($x2 * $dbu)}] [expr {$origin_y + round($y2 * $dbu)}]
    incr made
  }
}
if {$slices == 0} {
  utl::error FLW 1015 "No slice of master $::env(SLICE_MODULE) in the top."
}
utl::info FLW 1016 "$made routing obstructions for the metal beyond the outline of $slices slices."
