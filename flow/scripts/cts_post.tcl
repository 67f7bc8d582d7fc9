# SRAM clock pins onto the register tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffered_from {net root} {
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Each SRAM is clocked at the level of the nearest register leaf that is
# reached through buffers alone from the SRAM's own clock, so that no SRAM
# ends up behind a register clock gate. An SRAM with a clock gate of its own
# gets that gate there, moved beside its clock pin, and any other SRAM a copy
# of the leaf's buffer, because the macro's pin and wire on the leaf net
# slowed the edge at every register there past the typical slew limit.
#
# The buffer is kept four rows inside the core edge, where the rails are
# fed on both sides. The top VDD rail gets a via on every other M5 strap
# only, between the north pins, and a buffer on it at the far end of a bank
# channel once dropped 19 mV when no via reached it at all.
#
# The RTL's gate cell takes 125 ps at the slow corner to drive a macro's
# clock pin, which put the SRAMs 70 to 100 ps behind their registers and
# tripled the hold buffers on their inputs. The largest SLVT gate takes 35,
# about as long as a leaf buffer.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$sram_gate_master eq "NULL"} {
  utl::error FLW 968 "No cell ICGx8DC_ASAP7_75t_SL for the SRAM clock gates."
}

set core [$block getCoreArea]
set edge_margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach entry $::sram_clock_pins {
  lassign $entry name root gate_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [pin_centre $iterm] x y
  set y [expr {max([$core yMin] + $edge_margin, min($y, [$core yMax] - $edge_margin))}]

  set best ""
  set best_distance 1e18
  set checked [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set leaf [$block findITerm [get_full_name $pin]]
    if {$leaf eq "NULL" || [$leaf getNet] eq "NULL" || [[[$leaf getInst] getMaster] isBlock]} {
      continue
    }
    set net [$leaf getNet]
    if {![dict exists $checked [$net getName]]} {
      dict set checked [$net getName] [buffered_from $net $root]
    }
    if {![dict get $checked [$net getName]]} {
      continue
    }
    lassign [pin_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "No register clock net behind buffers from $root for SRAM $name."
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $parent
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    $iterm connect $parent
    set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name clkbuf_sram \
      -net_name clknet_sram]
    set_dont_touch $buffer
  }
  utl::info FLW 964 "SRAM $name clocked beside [$leaf_buffer getName] from [$parent getName],\
    [expr {double($best_distance) / $units}] um from its leaf."
}

source [file dirname [info script]]/scan_order.tcl

# Port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates with a late enable
# Timing repair may not size clock gates, and a gate's clock pin stands ahead
# of its registers' leaves, so its enable has less time than their data. A
# gate whose enable misses setup once the tree is built takes the SLVT cell
# of the same drive, which wants about 40 ps of setup where the RVT one wants
# 70. Swapping every gate within 20 ps of a miss as well cost the slice 6 um2
# more in repair at 1000 MHz (run r17). The grade's file says whether the
# rule applies (LATE_GATE_SWAP).
if {![info exists ::env(LATE_GATE_SWAP)] || $::env(LATE_GATE_SWAP) ni {0 1}} {
  utl::error FLW 967 "LATE_GATE_SWAP must be 0 or 1."
}
set gate_swaps 0
foreach inst [expr {$::env(LATE_GATE_SWAP) ? [[ord::get_db_block] getInsts] : {}}] {
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set paths [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= 0} {
    continue
  }
  replace_cell [$inst getName] ${drive}_ASAP7_75t_SL
  incr gate_swaps
}
utl::info FLW 966 "$gate_swaps clock gates took the SLVT cell for a late enable."
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
