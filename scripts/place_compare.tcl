# Placement figures for comparing two floorplan trials on one database:
# total half-perimeter wire length, and setup at SS on placement parasitics
# (ideal clocks, as the placement stages see them) for the classes that the
# lanes' placement decides. Usage:
#   PLACE_ODB=build/bse/3_place.odb openroad -exit -no_init scripts/place_compare.tcl
source flow/platform.tcl
source flow/settings/place.tcl
set_thread_count $::env(THREADS)

read_db $::env(PLACE_ODB)
read_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Wire length: the half perimeter of each signal net's pins
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {$hpwl + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "place_compare: %d cells without taps and macros, %.1f um2" $cells $area]
puts [format "place_compare: wire length %.0f um over %d nets" [expr {double($hpwl) / $dbu}] [llength [$block getNets]]]

# Setup by class: worst slack and failing endpoints
proc class_slack {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    error "place_compare: no path for $label"
  }
  puts [format "place_compare: %-26s worst %7.1f ps, %5d of %5d endpoints failing" $label $worst $failing [llength $paths]]
}
set lane_flops [get_cells g_lane*_reg]
set sum_flops [get_cells u_sum.*_reg]
class_slack "K broadcast" -from [get_cells u_ltable.u_ram.u_ram] -to $lane_flops
class_slack "stall to the lanes" -from [get_cells g_lane*.u_lane.stall_reg]
class_slack "lanes to the sum" -from $lane_flops -to $sum_flops
class_slack "inside the lanes" -from $lane_flops -to $lane_flops
class_slack "all" -slack_max 1e30
