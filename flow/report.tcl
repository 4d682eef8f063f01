source flow/platform.tcl
source flow/settings/place.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/3_place.odb
read_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set fields {slew cap fanout}

# WORST SETUP PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $fields > $reports/place_timing.txt

# REGISTER-FILE READ PATHS
# The worst path from each register file's read data, through the key compare of its level
set register_files [get_cells -filter "ref_name =~ fakeregfile*"]
file delete $reports/place_regfile_read.txt
foreach register_file $register_files {
  set read_data [get_pins -of_objects $register_file -filter "direction == output"]
  report_checks -path_delay max -through $read_data -fields $fields >> $reports/place_regfile_read.txt
}

# FAILING ENDPOINTS BY UNIT
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
  dict incr failing $unit
}
set by_unit [open $reports/place_failing_units.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $failing] {
  puts $by_unit "$unit $count"
}
close $by_unit

# MERGE LOOP
# From the head registers of the stream FIFOs back into them, through the pairwise minimum
set heads [get_cells u_merge.*head*_reg]
report_checks -path_delay max -from $heads -to $heads -group_path_count 8 -endpoint_path_count 1 -fields $fields > $reports/place_merge_loop.txt

# SUMMARY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set counts {cells 0 flops 0 taps 0 macros 0 slvt 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
      dict incr counts flops
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area]
puts $summary [format "cells %d (%d flops), %.1f um2; taps %d; macros %d, %.1f um2" \
  [dict get $counts cells] [dict get $counts flops] [dict get $areas cells] [dict get $counts taps] \
  [dict get $counts macros] [dict get $areas macros]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
puts $summary [format "SLVT share %.1f%% of cells (%d)" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts slvt]]
puts $summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
close $summary
