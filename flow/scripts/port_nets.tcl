# Master port buffers under their slice pins

# Each master port pin of the top lies under the slice pin that it joins,
# with the port band's rows between them. The port's own buffer is moved
# into the band straight below the slice pin, and both of its nets are kept
# as they are, so that repair never sends them through a distant buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $units)}]

proc buffer_between {net} {
  # The one buffer on a port net, or NULL
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

set kept 0
set missing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^m[0-9]+_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer [buffer_between $net]
  if {$buffer eq "NULL"} {
    lappend missing [$bterm getName]
    continue
  }

  # The buffer's other net must end on a slice pin alone
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [[$buffer findITerm Y] getNet]
  } else {
    set inner [[$buffer findITerm A] getNet]
  }
  set slice_pin ""
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq "" || [llength [$inner getITerms]] != 2 || [llength [$inner getBTerms]] != 0} {
    lappend missing [$bterm getName]
    continue
  }

  # Second row of the band, under the slice pin
  set box [$slice_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set y [expr {[$core yMin] + $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr kept
}
if {[llength $missing] > 0} {
  utl::error FLW 981 "[llength $missing] master ports have no buffer of their own next to a slice pin,\
    such as [lrange $missing 0 4]."
}
if {$kept == 0} {
  utl::error FLW 983 "No master port has a buffer."
}
utl::info FLW 982 "Moved $kept master port buffers under their slice pins and kept their nets."
