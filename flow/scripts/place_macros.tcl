# Macros onto their floorplan sites, matched by master and instance name

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set filled [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set site {}
  foreach candidate $::floorplan_macros {
    lassign $candidate role site_master pattern
    if {$site_master eq $master && [regexp "^${pattern}\$" $plain]} {
      lappend site $candidate
    }
  }
  if {[llength $site] != 1} {
    utl::error FLW 911 "Macro $name ($master) matches [llength $site] floorplan sites."
  }
  lassign [lindex $site 0] role site_master pattern x y orient
  if {[dict exists $filled $role]} {
    utl::error FLW 912 "Site $role is taken by [dict get $filled $role] and $name."
  }
  dict set filled $role $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach candidate $::floorplan_macros {
  set role [lindex $candidate 0]
  if {![dict exists $filled $role]} {
    utl::error FLW 913 "No macro for floorplan site $role."
  }
}
