# Rows around macros and well taps

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A row piece shorter than 14 um beside a macro gets no tap from tapcell,
# so such pieces are removed and left to routing.
set block [ord::get_db_block]
set shortest [expr {round(14.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $shortest} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 921 "Removed $removed rows shorter than 14 um."

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
