source flow/platform.tcl
set eco $::env(ECO_DIR)
set label [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco2"}]
set_thread_count $::env(THREADS)
read_db $eco/${label}_2_route.odb

# ROUTER'S CHECKER
# It works in tiles of 7 gcells and can miss a marker on a tile's edge, so it
# runs on the database's gcell grid and on one 1.5 times coarser.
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

set rerouted {}
foreach name [split [string trim [read [open $eco/reports/rerouted_nets.txt]]] \n] {
  dict set rerouted $name 1
}

# A marker on one net alone is the checker's reading of that net's own
# shapes, which the start database has too. Any other marker on a rerouted
# net becomes an obstruction in the next round.
set markers 0
set blocked {}
set type {}
set sources {}
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
    if {[string trim $line] ne ""} {
      puts "$label route check: line not understood: $line"
      exit 1
    }
    continue
  }
  set nets {}
  foreach {- net} [regexp -all -inline {net:(\S+)} $sources] {
    lappend nets [string map {\\ ""} $net]
  }
  set nets [lsort -unique $nets]
  set ours [lmap net $nets {expr {[dict exists $rerouted $net] ? $net : [continue]}}]
  if {[llength $ours] == 0 || ([llength $nets] < 2 && [string first obstruction $sources] < 0)} {
    continue
  }
  set obstruction [format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x1 - 0.001}] [expr {$y1 - 0.001}] \
    [expr {$x2 + 0.001}] [expr {$y2 + 0.001}]]
  if {[dict exists $blocked $obstruction]} {
    continue
  }
  dict set blocked $obstruction 1
  incr markers
  puts "$label route check: $type on $layer at $x1 $y1 of [join $nets {, }]"
}

# ANTENNAS
set antenna_misses 0
dict for {name -} $rerouted {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    puts "$label route check: rerouted net $name is not in the database"
    exit 1
  }
  set count [check_antennas -net [$net getName]]
  if {![string is integer -strict $count]} {
    puts "$label route check: the antenna check of net $name returned \"$count\""
    exit 1
  }
  if {$count > 0} {
    puts "$label route check: net $name breaks the antenna rule"
    incr antenna_misses
  }
}

puts "$label route check: $markers markers on rerouted nets in $box, $antenna_misses nets over the antenna ratio"
set listing [open $eco/reports/route.txt a]
puts $listing "router check: $markers markers on rerouted nets; antenna check: $antenna_misses nets over the ratio"
close $listing
if {$antenna_misses > 0} {
  exit 1
}
if {$markers > 0} {
  set handle [open $eco/route_obstructions.txt a]
  dict for {obstruction -} $blocked {
    puts $handle $obstruction
  }
  close $handle
  exit 3
}
