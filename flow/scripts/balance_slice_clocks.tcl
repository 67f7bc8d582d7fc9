# Slice clock pins balanced

# The tree balances the slices' registers with the top's only to within its
# skew limit, which left the four slice clock pins up to 25 ps apart. An
# early slice then fails hold on its master outputs and a late one on its
# master inputs, where the top has no room for delay. Each slice pin has a
# leaf buffer of its own, so the earlier ones are stepped down in drive until
# all four arrive within a few picoseconds of the latest. The caller sets
# ::slice_clock_parasitics to the estimate that fits its stage.
set steps {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set tolerance 4.0

set block [ord::get_db_block]
set db [ord::get_db]
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk_tbu]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    utl::error FLW 991 "Clock pin of [$inst getName] has no leaf buffer of its own."
  }
  lappend leaves [list [$inst getName]/clk_tbu [$driver getInst]]
}

if {![info exists ::slice_clock_parasitics]} {
  set ::slice_clock_parasitics -placement
}
estimate_parasitics $::slice_clock_parasitics
for {set round 0} {$round < 20} {incr round} {
  set latest 0
  foreach leaf $leaves {
    set latest [expr {max($latest, [get_property [get_pins [lindex $leaf 0]] arrival_max_rise])}]
  }
  set changed 0
  foreach leaf $leaves {
    lassign $leaf pin buffer
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set index [lsearch -exact $steps [[$buffer getMaster] getName]]
    if {$arrival >= $latest - $tolerance || $index < 0 || $index == [llength $steps] - 1} {
      continue
    }
    $buffer swapMaster [$db findMaster [lindex $steps [expr {$index + 1}]]]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics $::slice_clock_parasitics
}

foreach leaf $leaves {
  lassign $leaf pin buffer
  utl::info FLW 992 [format "%s at %.1f ps behind %s." $pin [get_property [get_pins $pin] arrival_max_rise] \
    [[$buffer getMaster] getName]]
}
