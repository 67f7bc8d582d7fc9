# Clock trunk rule

# Nets of the tree that reach no register or macro clock pin form the trunk.
# They get twice the width and twice the spacing on M6 and M7, where the
# global route keeps them, to cut their resistance and coupling over the long
# run to the east slices.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set leaf 1
      break
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
if {$trunk == 0} {
  utl::error FLW 971 "No clock trunk net was found for the trunk rule."
}
utl::info FLW 972 "Trunk rule on $trunk clock nets."
