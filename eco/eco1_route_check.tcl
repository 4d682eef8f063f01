# ECO 1, routing check: the detailed router's checker over the new wiring in
# the patched database, where every net is a plain net again. The router took
# the held nets as special, and then checks no corner spacing against them, so
# a marker between a rerouted net and a held one frees the held net for the
# next round.
source flow/platform.tcl
set eco $::env(ECO_DIR)
set_thread_count $::env(THREADS)
read_db $eco/eco1_3_route.odb

set box [string trim [read [open $eco/reports/route_box.txt]]]
drt::check_drc -output_file $eco/reports/route_check.rpt -box $box

set rerouted {}
foreach name [split [string trim [read [open $eco/reports/rerouted_nets.txt]]] \n] {
  dict set rerouted $name 1
}

# Markers among held nets alone stand in the start database too (98 in the
# area of the r10 trial, which sign-off passed)
set new_markers 0
set release {}
set stuck {}
set report [open $eco/reports/route_check.rpt]
set type {}
foreach line [split [read $report] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    continue
  }
  if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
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
  incr new_markers
  set held [lmap net $nets {expr {[dict exists $rerouted $net] ? [continue] : $net}}]
  if {[llength $held] > 0} {
    lappend release {*}$held
  } else {
    lappend stuck "$type: $sources"
  }
}
close $report
set release [lsort -unique $release]
puts "eco1 route check: $new_markers markers on rerouted nets in $box, [llength $release] held nets to free, [llength $stuck] among rerouted nets alone"
set listing [open $eco/reports/route.txt a]
puts $listing "router check: $new_markers markers on rerouted nets, [llength $release] held nets named: $release"
close $listing
if {[llength $stuck] > 0} {
  puts "eco1 route check: markers that no release can mend:\n  [join [lrange $stuck 0 19] "\n  "]"
  exit 1
}
if {[llength $release] > 0} {
  set handle [open $eco/route_release.txt a]
  puts $handle [join $release \n]
  close $handle
  exit 3
}
