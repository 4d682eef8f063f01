# ECO 1, routing check: the detailed router's checker over the new wiring in
# the patched database, where every net is a plain net again. The router took
# the held nets as special, and then checks no corner spacing against them, so
# a marker between a rerouted net and a held one becomes an obstruction on its
# layer in the next round, which the rerouted net then keeps its spacing from.
# A marker between two rerouted nets, which the router missed at a worker's
# edge, is blocked in the same way. The checker works in tiles of 7 gcells and
# can miss a marker on a tile's edge, so it runs twice, on the database's
# gcell grid and on one with a pitch 1.5 times larger.
source flow/platform.tcl
set eco $::env(ECO_DIR)
set_thread_count $::env(THREADS)
read_db $eco/eco1_3_route.odb

set box [string trim [read [open $eco/reports/route_box.txt]]]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set pitch [lindex [$grid getGridX] 1]
set lines {}
foreach factor {1.0 1.5} {
  set step [expr {int($pitch * $factor)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -output_file $eco/reports/route_check_$factor.rpt -box $box
  set handle [open $eco/reports/route_check_$factor.rpt]
  lappend lines {*}[split [read $handle] \n]
  close $handle
}
set handle [open $eco/reports/route_check.rpt w]
puts $handle [join $lines \n]
close $handle

set rerouted {}
foreach name [split [string trim [read [open $eco/reports/rerouted_nets.txt]]] \n] {
  dict set rerouted $name 1
}

# Markers among held nets alone stand in the start database too (98 in the
# area of the r10 trial, which sign-off passed)
set new_markers 0
set blocked {}
set among 0
set report [open $eco/reports/route_check.rpt]
set type {}
foreach line [split [read $report] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
    if {[string trim $line] ne ""} {
      puts "eco1 route check: line not understood: $line"
      exit 1
    }
    continue
  }
  # Names keep their escapes (u_heap.child1_key\[168\]), as the database has them
  set nets {}
  foreach {- net} [regexp -all -inline {net:(\S+)} $sources] {
    lappend nets $net
  }
  # A marker on one net alone is the checker's reading of that net's own
  # shapes; the start database has such markers too, and sign-off none
  set nets [lsort -unique $nets]
  set ours [lmap net $nets {expr {[dict exists $rerouted $net] ? $net : [continue]}}]
  if {[llength $nets] < 2 || [llength $ours] == 0} {
    continue
  }
  # The marker's box, a nanometre larger on each side; the two tilings may
  # both find it
  set obstruction [format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x1 - 0.001}] [expr {$y1 - 0.001}] \
    [expr {$x2 + 0.001}] [expr {$y2 + 0.001}]]
  if {[dict exists $blocked $obstruction]} {
    continue
  }
  incr new_markers
  if {[llength $ours] == [llength $nets]} {
    incr among
  }
  # The held nets that the marker names follow the box: they are freed if the
  # router can't keep the obstruction
  dict set blocked $obstruction [lmap net $nets {expr {[dict exists $rerouted $net] ? [continue] : $net}}]
}
close $report
puts "eco1 route check: $new_markers markers on rerouted nets in $box, [expr {$new_markers - $among}] of them against held nets, $among among rerouted nets alone"
set listing [open $eco/reports/route.txt a]
puts $listing "router check: $new_markers markers on rerouted nets, [expr {$new_markers - $among}] of them against held nets, $among among rerouted nets alone[expr {$new_markers > 0 ? ": obstructions in the next round" : ""}]"
close $listing
if {[dict size $blocked] > 0} {
  set handle [open $eco/route_obstructions.txt a]
  dict for {obstruction held} $blocked {
    puts $handle [string trim "$obstruction [join $held]"]
  }
  close $handle
  exit 3
}
