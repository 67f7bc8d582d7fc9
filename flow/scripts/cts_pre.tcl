# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, so their pins are taken off here and
# joined to the register tree after it is built.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 962 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."
