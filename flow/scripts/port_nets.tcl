# Master port nets left as drawn

# Each master port pin of the top lies under the slice pin that it joins, and
# no row lies between them. A buffer that repair put on such a net would go
# to the strip or a channel, 175 um away, so these nets are kept as they are.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![$master isBlock] || ![string match m* [$bterm getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
if {$kept == 0} {
  utl::error FLW 981 "No master port net runs straight to a slice pin."
}
utl::info FLW 982 "Kept $kept master port nets as drawn."
