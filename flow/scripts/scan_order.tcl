# Scan chains ordered by clock leaf

# The chains are stitched by location before the tree exists, so neighbours
# on a chain often sit on different leaves or gates, and every such hop with
# the capturing flop's clock late needs hold buffers in shift. Once the tree
# is built, each chain keeps its flops but takes them leaf by leaf: the
# leaves in the order of their first flop on the chain, and the flops of a
# leaf in their old order. The last flop stays last, since the stitching
# chose it to end the chain.

set block [ord::get_db_block]

proc scan_loads {net {inverted 0}} {
  # SI pins on a net, through buffers and inverter pairs
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      if {$inverted} {
        utl::error FLW 977 "Scan input of [$inst getName] is inverted."
      }
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend ::scan_buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

set ::scan_buffers {}
set reordered 0
set leaves_total 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 971 "Scan port scan_in\[$chain\] is missing or loose."
  }

  # Chain as stitched
  set flops {}
  set net [$port getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 972 "Chain $chain branches at [$net getName]."
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      utl::error FLW 973 "Chain $chain breaks at [$flop getName]."
    }
  }
  if {[llength $flops] < 3} {
    utl::error FLW 974 "Chain $chain has [llength $flops] flops."
  }
  set first_source [[[lindex $flops 0] findITerm SI] getNet]
  set last [lindex $flops end]

  # Flops leaf by leaf
  set leaf_order {}
  set members [dict create]
  foreach flop [lrange $flops 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend leaf_order $leaf
    }
    dict lappend members $leaf $flop
  }
  set ordered {}
  foreach leaf $leaf_order {
    lappend ordered {*}[dict get $members $leaf]
  }
  lappend ordered $last

  # Stitch again
  foreach flop $ordered {
    [$flop findITerm SI] disconnect
  }
  set previous $first_source
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  incr reordered [llength $ordered]
  incr leaves_total [llength $leaf_order]
  utl::info FLW 975 "Chain $chain: [llength $ordered] flops on [llength $leaf_order] leaves."
}

# Buffers and inverters that fed only a moved scan input
set removed 0
set candidates [lsort -unique $::scan_buffers]
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $candidates {
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
utl::info FLW 976 "Scan chains ordered by leaf: $reordered flops, $leaves_total leaves, $removed buffers and inverters removed."
