# Fault case for the floorplan check: places the bits of cmd_data and res_data
# in the pin placer's name order (cmd_data[0], cmd_data[10], cmd_data[11] ...)
# on the positions that each bus holds, as release 1.0's floorplan did. The
# floorplan check must reject the database that this writes.
# Reads GOOD_ODB, writes BAD_ODB.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach bus {cmd_data res_data} {
  set names {}
  set spots {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[\\d+\\\]\$" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend names [$bterm getName]
      lappend spots [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
    }
  }
  if {[llength $names] != 64} {
    error "fault case: $bus has [llength $names] pins, not 64"
  }
  # North first, in name order (a plain string sort)
  foreach name [lsort $names] spot [lsort -real -decreasing -index 1 $spots] {
    place_pin -pin_name $name -layer M4 -location $spot -pin_size {0.192 0.024} -force_to_die_boundary
  }
}
write_db $::env(BAD_ODB)
