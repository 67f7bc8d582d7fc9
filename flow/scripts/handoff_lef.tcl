# Hand-off LEF of one level, read back in a plain session

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set level $::env(LEVEL)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "READBACK FAIL: $::env(LEF) has no macro $level"
  exit 1
}
set failures {}

# Signal pins and their direction, for the timing session to compare
set pins [open $::env(PINS) w]
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    lappend failures "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [$mterm getSigType] $layers]
    continue
  }
  puts $pins "$name [string map {inout bidirect} [string tolower [$mterm getIoType]]]"
}
close $pins

# Supply pins on the layer that the level above connects to
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    lappend failures "no supply pin $name"
    continue
  }
  lassign [dict get $supply $name] found layers
  set count [llength [lsearch -all -exact $layers $::env(SUPPLY_LAYER)]]
  if {$found ne $type || $count == 0} {
    lappend failures "$name is $found with no shape on $::env(SUPPLY_LAYER)"
  }
  puts "supply $name $found, $count shapes on $::env(SUPPLY_LAYER), layers [lsort -unique $layers]"
}

set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
  lappend failures "no obstructions"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "macro $level [expr {double([$master getWidth]) / $units}] x [expr {double([$master getHeight]) / $units}] um,\
  [llength [$master getMTerms]] pins, $obstructions obstruction shapes"

foreach failure $failures {
  puts "READBACK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "READBACK PASS $level LEF"
