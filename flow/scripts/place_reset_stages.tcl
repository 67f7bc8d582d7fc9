# Reset stages beside their slices

# Each slice's reset register stage goes into the first row north of the
# slice's halo, above its rst_tbu_n pin, so that the path from it through the
# slice to m<i>_req_ready starts at the slice.
set block [ord::get_db_block]
set moved 0
foreach slice [$block getInsts] {
  if {![regexp {^u_slice([0-9])$} [$slice getName] -> number]} {
    continue
  }
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match "u_rst.u_slice${number}_rst.*" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      lappend stage $inst
    }
  }
  if {[llength $stage] != 1} {
    utl::error FLW 984 "Slice $number has [llength $stage] reset stages, not one."
  }
  set pin [$slice findITerm rst_tbu_n]
  if {$pin eq "NULL"} {
    utl::error FLW 985 "Slice $number has no pin rst_tbu_n."
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$stage getMaster] getWidth] / 2}]
  set y ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= [[$slice getBBox] yMax] && ($y eq "" || $row_y < $y)} {
      set y $row_y
    }
  }
  if {$y eq ""} {
    utl::error FLW 988 "No row lies north of slice $number."
  }
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  incr moved
}
if {$moved != 4} {
  utl::error FLW 986 "Placed $moved reset stages beside slices, not four."
}
utl::info FLW 987 "Placed the reset stage of each of the $moved slices beside its rst_tbu_n pin."
