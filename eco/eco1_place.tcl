# ECO 1, placement: only the new cells move. Every start cell is locked, so
# the detailed placer fits the new cells into the gaps around them.
source flow/platform.tcl
set eco $::env(ECO_DIR)
read_db $eco/eco1_1_netlist.odb
set block [ord::get_db_block]
set report [open $eco/reports/place.txt w]

# LOCK THE START CELLS
set start_places {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend new_cells $inst
    continue
  }
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# SEED LOCATIONS
# Each new cell starts at the centre of the placed pins it connects to, in a
# few rounds, since new cells also connect to each other.
proc centre_of_neighbours {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed $start_places
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [centre_of_neighbours $inst $placed]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      dict set placed [$inst getName] $centre
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: [$inst getName] connects to nothing placed"
  }
  $inst setPlacementStatus PLACED
}

# LEGALIZE
set seeds {}
foreach inst $new_cells {
  dict set seeds [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose

# UNLOCK
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts $report "start cell moved: $name from $location to [$inst getLocation]"
    incr moved
  }
  $inst setPlacementStatus $status
}
set displacement 0
foreach inst $new_cells {
  lassign [dict get $seeds [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1e3}]
  set displacement [expr {max($displacement, $distance)}]
  puts $report [format "placed %s %s at %.3f %.3f, %.2f um from its seed" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}] $distance]
}
puts $report "start cells moved: $moved"
close $report
puts [format "eco1 place: %d new cells placed, largest move from the seed %.2f um, %d start cells moved" [llength $new_cells] $displacement $moved]
if {$moved > 0} {
  error "eco1: $moved start cells moved"
}
write_db $eco/eco1_2_place.odb
