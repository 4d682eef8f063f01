source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

read_db $build/5_1_global_route.odb

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/logs/route_maze.log \
  -verbose 1

# VIOLATIONS
# The router's report lists one marker per violation.
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "detail_route: $markers violations"

write_db $build/5_2_route.odb
