# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances
if {![file readable $::env(SCAN_EXCLUDE)]} {
  utl::error FLW 931 "Scan exclusion list $::env(SCAN_EXCLUDE) can't be read."
}
set excluded {}
set handle [open $::env(SCAN_EXCLUDE)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend excluded $line
  }
}
close $handle
set excluded_flops [dict create]
foreach prefix $excluded {
  dict set excluded_flops $prefix 0
}

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  utl::error FLW 932 "The design has no scan_en net."
}
set scan_en_net [$scan_en getNet]

proc under_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
      return $prefix
    }
  }
  return ""
}

# Swap
# The platform can't run scan_replace on ASAP7, and odb can't swap masters
# with other pins, so each DFFHQN is rebuilt under its own name as the SDFH of
# the same drive and threshold. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set prefix [under_prefix $name $excluded]
  if {$prefix ne ""} {
    dict incr excluded_flops $prefix
    continue
  }
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }

  set twin [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 933 "No scan twin SDFH${drive}_ASAP7_75t_${flavour} is loaded."
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Exclusions that match nothing
# A renamed hierarchy would otherwise put a synchronizer's first stage into a
# chain unnoticed.
set held 0
dict for {prefix count} $excluded_flops {
  if {$count == 0} {
    utl::error FLW 934 "Scan exclusion $prefix matches no flop."
  }
  incr held $count
}

# Flops without a scan twin
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name] && [under_prefix [$inst getName] $excluded] eq ""} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 935 "[llength $left] flops have no scan twin, such as [lrange $left 0 4]."
}
utl::info FLW 936 "Swapped $swapped flops to scan flops, kept $held synchronizer flops out."

# Clock gates open in shift
# Synthesis ties the test enable of the gates that it infers low, so in
# shift their flops would clock only while the functional enable happened to
# be high. Every gate's SE goes to scan_en, and ties left without a load go.
set gate_insts {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_insts $inst
  }
}
set gates 0
foreach inst $gate_insts {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    utl::error FLW 937 "Clock gate [$inst getName] has no SE pin."
  }
  set old [$enable getNet]
  if {$old ne "NULL" && [$old getName] eq [$scan_en_net getName]} {
    incr gates
    continue
  }
  if {$old ne "NULL"} {
    $enable disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $enable connect $scan_en_net
  incr gates
}
utl::info FLW 938 "Clock gates with SE on scan_en: $gates."

# Exceptions that named the old flops went with them, so the flow
# constraints are read again and the stage writes them out whole.
read_sdc $::env(FLOW_SDC)
