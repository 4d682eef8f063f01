source flow/platform.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/2_4_spares.odb
read_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CONSTRAINT CHECK
# An endpoint without a constraint, an unclocked register or a loop stops the flow.
if {![check_setup -verbose]} {
  error "global_place: the constraints leave paths unchecked"
}

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
foreach vt {L SL} {
  if {$vt ni $repair_vts} {
    set_dont_use *_ASAP7_75t_$vt
  }
}
# LANE STRIPS
# With lane_strips set, each lane's cells are held to a horizontal strip in
# stream order (stream 0 at the north) across the middle of the core during
# global placement. The regions are taken off again before legalization, so
# that clock, port and repair cells, which join no group, are not pushed out.
set strip_regions {}
if {$lane_strips} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] + round($lane_strip_west * $dbu)}]
  set x1 [expr {[$core xMin] + round($lane_strip_east * $dbu)}]
  set band [expr {([$core yMax] - [$core yMin]) / $lane_count}]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set top [expr {[$core yMax] - $lane * $band}]
    set region [odb::dbRegion_create $block "lane_strip_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {$top - $band}] $x1 $top
    set group [odb::dbGroup_create $region "lane_strip_group_$lane"]
    lappend strip_regions [list $region $group]
  }
  # Synthesis keeps names only on registers, so a cell joins a lane when
  # every pin that it drives belongs to that lane: the lane's logic cones.
  # Cells that feed several lanes (the K broadcast) or none join no lane.
  set lane_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
      dict set lane_of [$inst getName] $lane
    }
  }
  for {set round 0} {$round < $lane_strip_rounds} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $lane_of $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set lanes {}
      set open 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set open 1
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            continue
          }
          set other_name [[$other getInst] getName]
          if {[dict exists $lane_of $other_name]} {
            lappend lanes [dict get $lane_of $other_name]
          } else {
            set open 1
          }
        }
      }
      set lanes [lsort -unique $lanes]
      if {!$open && [llength $lanes] == 1} {
        lappend found $name [lindex $lanes 0]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {name lane} $found {
      dict set lane_of $name $lane
    }
  }
  set members [lrepeat $lane_count 0]
  dict for {name lane} $lane_of {
    [lindex $strip_regions $lane 1] addInst [$block findInst $name]
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
  puts "global_place: lane strips of [expr {$band / double($dbu)}] um between x $lane_strip_west and $lane_strip_east um, members $members"
}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

foreach pair $strip_regions {
  lassign $pair region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# A stitching script named in SCAN_STITCH_TCL orders each chain by the placed
# flop locations; without one the flops keep their own output on SI.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
