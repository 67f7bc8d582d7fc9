# Instance names and masters of one stage database

read_db $::env(STAGE_DATABASE)

set listing [open $::env(STAGE_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
