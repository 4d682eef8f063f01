source flow/platform.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

read_db $build/5_2_route.odb
set block [ord::get_db_block]

# FLAVOUR SWAPS
set swaps 0
set swap_file [open $build/eco_swaps.txt]
foreach line [split [read $swap_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Split, not read as a list, so that a name keeps its escapes
  # (u_merge.g_stream\[1\].head_doc_q\[22\]_reg) as the database has them
  lassign [split [string trim $line]] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $swap_file
puts "eco: $swaps flavour swaps applied to the routed database"

# HOLD PATCH
# Each listed pin takes a delay cell in front of it. This session has read no
# parasitics, so the router's patches stay in the database. Only the new
# cells are placed, and only the nets on their pins are routed again.
set hold_pins {}
if {[file exists $build/eco_hold_pins.txt]} {
  set pin_file [open $build/eco_hold_pins.txt]
  set hold_pins [lsearch -all -inline -not [split [read $pin_file] \n] {}]
  close $pin_file
}
if {$eco_patch && [llength $hold_pins] > 0} {
  foreach vt {L SL} {
    foreach lib [cell_libs SS $vt] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
  global_route -start_incremental

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set touched {}
  set index 0
  foreach pin_name $hold_pins {
    set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    insert_buffer -buffer_cell $eco_hold_cell -net $net -load_pins $pin_name \
      -buffer_name "eco_hold_$index" -net_name "eco_hold_net_$index"
    lappend touched $net "eco_hold_net_$index"
    incr index
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route \
    -droute_end_iter $droute_end_iteration \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
  puts "eco: $index delay cells patched in front of hold misses"
}

write_db $build/5_3_eco.odb
