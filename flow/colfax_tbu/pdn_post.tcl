# Top, after the power grid: supply vias beside the walk-cache SRAMs' pins
#
# The SRAMs' M4 supply stripes end 24 nm from their M4 signal pins, and the
# macro grid puts its M4-M5 vias wherever an M5 strap crosses a stripe, so a
# strap over a stripe's end leaves a via's M4 pad 24 nm from a pin, where the
# ASAP7 PDK Design Rule Manual (section 3.14, M4-M5 design rules) asks for 40
# nm between facing ends (M4.S.2) and 24 nm between facing sides (M4.S.1).
# Each such via is removed; its stripe keeps the vias at the other straps,
# and a stripe left with none stops the flow.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set end_space [expr {round(0.040 * $dbu)}]
set side_space [expr {round(0.024 * $dbu)}]

# M4 signal pins of the SRAMs, as x1 y1 x2 y2 in database units
set pins {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  lappend srams $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m4 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set on_m4 1
        }
      }
    }
    if {$on_m4} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The M4 pad of a supply via, or nothing when the via has no M4 layer
proc m4_pad {sbox m4} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return {}
}

proc too_near {pad pin end_space side_space} {
  lassign $pad ax1 ay1 ax2 ay2
  lassign $pin bx1 by1 bx2 by2
  set x_gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set y_gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$y_gap < 0 && $x_gap >= 0 && $x_gap < $end_space} {
    return 1
  }
  if {$x_gap < 0 && $y_gap >= 0 && $y_gap < $side_space} {
    return 1
  }
  return 0
}

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set pad [m4_pad $sbox $m4]
      if {$pad eq {}} {
        continue
      }
      foreach pin $pins {
        if {[too_near $pad $pin $end_space $side_space]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}

# Every M4 supply stripe of each SRAM still has a via
foreach inst $srams {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pads {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMax] > [$outline xMin] && [$sbox xMin] < [$outline xMax]
            && [$sbox yMax] > [$outline yMin] && [$sbox yMin] < [$outline yMax]} {
          set pad [m4_pad $sbox $m4]
          if {$pad ne {}} {
            lappend pads $pad
          }
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set stripe [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$inst getTransform] apply $stripe
        set vias 0
        foreach pad $pads {
          lassign $pad x1 y1 x2 y2
          if {$x1 < [$stripe xMax] && $x2 > [$stripe xMin] && $y1 < [$stripe yMax] && $y2 > [$stripe yMin]} {
            incr vias
          }
        }
        if {$vias == 0} {
          utl::error FLW 1021 "[$inst getName] [$mterm getName] stripe at [$stripe xMin] [$stripe yMin] has no via left."
        }
      }
    }
  }
}
utl::info FLW 1022 "Removed $removed supply vias whose M4 pads lay too near the pins of [llength $srams] SRAMs."
