# Slice clock pins balanced

# In the first routed top the top's registers were clocked on average about
# 45 ps after the slices' registers, and the four slice clock pins up to
# 25 ps apart. Flat, the mean arrival that port budgets count from is mostly
# the slices', so the north strip's input ports failed hold there. Each slice
# pin is therefore brought to the top registers' mean arrival less the
# slice's own mean register latency, with the buffers that drive it alone.
# The caller sets ::slice_clock_parasitics to the estimate that fits its stage.
set steps {
  BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set tolerance 4.0

set clock_file $::env(SLICE_VIEWS)/tbu_slice_clock.txt
if {![file readable $clock_file]
    || ![regexp {register_latency_mean_ps ([0-9.]+)} [read [set handle [open $clock_file]]] -> slice_latency]} {
  utl::error FLW 993 "No mean register latency of the slice in $clock_file."
}
close $handle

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

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_tbu -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

if {![info exists ::slice_clock_parasitics]} {
  set ::slice_clock_parasitics -placement
}
estimate_parasitics $::slice_clock_parasitics
set target [expr {[top_register_mean] - $slice_latency}]

# Each slice pin's chain of buffers, leaf first. An early pin steps its last
# buffer down, and gets a further stage once that is the weakest. A late pin
# steps its weakest buffer up.
set chains {}
foreach leaf $leaves {
  lassign $leaf pin buffer
  set chain [list $buffer]
  while 1 {
    set net [[[lindex $chain 0] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || [lsearch -exact $steps [[[$driver getInst] getMaster] getName]] < 0} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
  }
  dict set chains $pin $chain
}
set added 0
set units [$block getDbUnitsPerMicron]
for {set round 0} {$round < 40} {incr round} {
  set changed 0
  dict for {pin chain} $chains {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set indices [lmap buffer $chain {lsearch -exact $steps [[$buffer getMaster] getName]}]
    if {-1 in $indices} {
      continue
    }
    if {$arrival < $target - $tolerance} {
      set last [lindex $chain end]
      set index [lindex $indices end]
      if {$index < [llength $steps] - 1} {
        $last swapMaster [$db findMaster [lindex $steps [expr {$index + 1}]]]
      } else {
        set box [[$block findITerm $pin] getBBox]
        set name [get_full_name [insert_buffer -buffer_cell [lindex $steps 0] -load_pins [get_pins $pin] \
          -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMax]) / $units + 2.0}]] \
          -buffer_name clkbuf_slice_delay -net_name clknet_slice_delay]]
        dict lappend chains $pin [$block findInst $name]
        incr added
      }
      incr changed
    } elseif {$arrival > $target + $tolerance} {
      set weakest [lsearch -exact $indices [tcl::mathfunc::max {*}$indices]]
      set index [lindex $indices $weakest]
      if {$index > 0} {
        [lindex $chain $weakest] swapMaster [$db findMaster [lindex $steps [expr {$index - 1}]]]
        incr changed
      }
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics $::slice_clock_parasitics
}

utl::info FLW 994 [format "Slice pins aimed at %.1f ps: top registers' mean %.1f ps less the slice's %.1f ps,\
  %d buffers added." $target [top_register_mean] $slice_latency $added]
dict for {pin chain} $chains {
  utl::info FLW 992 [format "%s at %.1f ps behind %s." $pin [get_property [get_pins $pin] arrival_max_rise] \
    [join [lmap buffer $chain {[$buffer getMaster] getName}] ", "]]
}
