# Scan chains by location

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# First global placement
# The stock step skips its placement when every pin is placed, so a plain
# one is run here to order the chains on.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_dead_drivers {net} {
  # Tie and buffers left behind a scan output
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains by clock
# Each clock's scan flops are cut into one vertical strip per chain, west to
# east in the order of the chains' scan_in pins. A strip is walked down its
# west half and back up its east half in bands of eight rows, so that its
# chain starts and ends near the north edge where the scan pins are.
set band [expr {round(2.16 * $units)}]
set by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict lappend by_clock $clock $chain
}

set stitched [dict create]
dict for {clock chains} $by_clock {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set stitched [$inst getName] 1
    }
  }
  if {[llength $flops] < [llength $chains]} {
    utl::error FLW 942 "Clock $clock has [llength $flops] scan flops for [llength $chains] chains."
  }

  # Chains west to east by their scan_in pins
  set ordered_chains {}
  foreach chain $chains {
    lappend ordered_chains [list $chain [lindex [centre [$block findBTerm "scan_in\[$chain\]"]] 0]]
  }
  set ordered_chains [lsort -integer -index 1 $ordered_chains]

  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst {*}[centre $inst]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set count [llength $by_x]
  set strips [llength $chains]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $ordered_chains $strip 0]
    set members [lrange $by_x [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}] 1]
    set top 0
    set bottom 1e12
    foreach member $members {
      set top [expr {max($top, [lindex $member 2])}]
      set bottom [expr {min($bottom, [lindex $member 2])}]
    }

    # Order along the strip
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      if {$x < $middle} {
        set row [expr {int(($top - $y) / $band)}]
        set half 0
      } else {
        set row [expr {int(($y - $bottom) / $band)}]
        set half 1
      }
      set along [expr {$row % 2 == $half ? $x : -$x}]
      lappend keyed [list $inst $half $row $along]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # The chain must end on a flop that drives no port yet, so the last such
    # flop moves to the end.
    for {set last [expr {[llength $keyed] - 1}]} {$last > 0} {incr last -1} {
      set net [[[lindex $keyed $last 0] findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        break
      }
    }
    set keyed [concat [lreplace $keyed $last $last] [list [lindex $keyed $last]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach item $keyed {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} {
      utl::error FLW 943 "Scan port scan_out\[$chain\] is missing."
    }
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      drop_dead_drivers $old
    }
    utl::info FLW 944 "Chain $chain on $clock: [llength $keyed] flops."
  }
}

# Every scan flop must be on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  utl::error FLW 945 "$loose scan flops are on no listed clock."
}
