# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, so their clock inputs are taken off
# here and joined to the register tree after it is built. Where an SRAM's
# clock comes through its own clock gate, the gate's clock pin is taken off
# instead, so that the tree builder does not balance the gate as a sink.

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

  # Gated SRAM clock
  set driver [$net getFirstOutput]
  set gate ""
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 966 "The clock gate of SRAM [$inst getName] drives more than the SRAM."
    }
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 967 "The clock gate of SRAM [$inst getName] has no clock."
    }
  }

  lappend ::sram_clock_pins [list [$inst getName] [$net getName] [expr {$gate eq "" ? "" : [$gate getName]}]]
  $iterm disconnect
}
utl::info FLW 962 "Took [llength $::sram_clock_pins] SRAM clock inputs off the tree."
