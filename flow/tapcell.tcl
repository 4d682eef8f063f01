source flow/platform.tcl
source flow/settings/floorplan.tcl
set build $::env(BUILD_DIR)

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# TAPS AND END CAPS
# Rows are cut around every macro with its halo; each row piece gets end caps
# and taps no more than 25 um apart, inside the kit's 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# ROWS BESIDE MACROS
# A row piece left without a tap, or one too short to hold a cell between its
# end caps, would leave cells out of the well rule.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set found 0
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "tapcell: row [$row getName] at ([expr {[$box xMin] / 1e3}], [expr {$y / 1e3}]) has no tap"
    incr bare
  }
}
if {$bare > 0} {
  error "tapcell: $bare rows without a tap"
}
puts "tapcell: [llength [$block getRows]] rows, every one with a tap"

write_db $build/2_2_tapcell.odb
