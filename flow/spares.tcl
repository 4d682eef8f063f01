source flow/platform.tcl
source flow/settings/floorplan.tcl
set build $::env(BUILD_DIR)

read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP MASTERS
set group_width 0
set masters {}
foreach {cell role} $spare_group {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master $cell in the kit's LVT library"
  }
  lappend masters $master $role
  incr group_width [$master getWidth]
}

# FREE ROW SPANS
# Rows are already cut around the macros and their halos, so a span inside
# one row stays clear of them; taps and earlier groups are the only cells.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}

proc span_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach interval [dict get $::taken $y] {
    lassign $interval a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# Nearest free span to a point (um, group centre), searched row by row
proc find_slot {px py} {
  lassign $::spare_search reach_x reach_y
  set cx [expr {round($px * $::dbu)}]
  set cy [expr {round($py * $::dbu)}]
  set best {}
  set best_cost {}
  foreach row $::rows {
    lassign $row y row_x0 row_x1 orient site
    set dy [expr {abs($y + 135 - $cy)}]
    if {$dy > $reach_y * $::dbu} {
      continue
    }
    set ideal [expr {$cx - $::group_width / 2}]
    set ideal [expr {$row_x0 + round(double($ideal - $row_x0) / $site) * $site}]
    set steps [expr {int($reach_x * $::dbu / $site)}]
    for {set k 0} {$k <= $steps} {incr k} {
      foreach x [list [expr {$ideal - $k * $site}] [expr {$ideal + $k * $site}]] {
        if {$x < $row_x0 || $x + $::group_width > $row_x1} {
          continue
        }
        if {![span_free $y $x [expr {$x + $::group_width}]]} {
          continue
        }
        set cost [expr {abs($x + $::group_width / 2 - $cx) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
        break
      }
    }
  }
  return $best
}

# One group at a slot: cells abutted west to east, every input on a tie
proc place_group {index slot} {
  lassign $slot x y orient
  set name [format "spare_%02d" $index]
  set low [odb::dbNet_create $::block ${name}_low]
  set high [odb::dbNet_create $::block ${name}_high]
  set counts {}
  set cells {}
  foreach {master role} $::masters {
    dict incr counts $role
    set inst [odb::dbInst_create $::block $master ${name}_${role}_[expr {[dict get $counts $role] - 1}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cell [string map {_ASAP7_75t_L ""} [$master getName]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$role eq "low"} {
        $iterm connect $low
      } elseif {$role eq "high"} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$cell in $::spare_high_inputs} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    lappend cells $inst
    set x [expr {$x + [$master getWidth]}]
  }
  lappend ::spare_nets $low $high
  lappend ::spare_insts {*}$cells
  lassign $slot x0 y
  dict lappend ::taken $y [list $x0 $x]
  lappend ::groups [list $name [expr {($x0 + $x) / 2.0 / $::dbu}] [expr {($y + 135) / double($::dbu)}] $x0 $x $y]
}

# GRID
# A grid point over a macro gets no group; the channel rule below covers the
# heap's logic between the banks.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {px py} {
  set x [expr {$px * $::dbu}]
  set y [expr {$py * $::dbu}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set groups {}
set spare_nets {}
set spare_insts {}
set skipped 0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int([$core dx] / double($dbu) / $spare_pitch)}]
set grid_rows [expr {int([$core dy] / double($dbu) / $spare_pitch)}]
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set px [expr {$core_x0 + ($i + 0.5) * $spare_pitch}]
    set py [expr {$core_y0 + ($j + 0.5) * $spare_pitch}]
    if {[over_macro $px $py]} {
      incr skipped
      continue
    }
    set slot [find_slot $px $py]
    if {$slot eq ""} {
      error [format "spares: no free row span near grid point (%.2f, %.2f)" $px $py]
    }
    place_group [llength $groups] $slot
  }
}
set grid_groups [llength $groups]

# HEAP CHANNELS
# Each level's channel between its two banks holds at least one group.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_rf_level\[(\d)\].*u_(even|odd)} [string map {\\ ""} [$inst getName]] -> level bank]} {
    dict set banks $level $bank [$inst getBBox]
  }
}
set channel_groups 0
dict for {level pair} $banks {
  set even [dict get $pair even]
  set odd [dict get $pair odd]
  set x0 [expr {min([$even xMax], [$odd xMax]) / double($dbu)}]
  set x1 [expr {max([$even xMin], [$odd xMin]) / double($dbu)}]
  set y0 [expr {[$odd yMin] / double($dbu)}]
  set y1 [expr {[$odd yMax] / double($dbu)}]
  set found 0
  foreach group $groups {
    lassign $group name gx gy
    if {$gx > $x0 && $gx < $x1 && $gy > $y0 && $gy < $y1} {
      incr found
    }
  }
  if {$found == 0} {
    set slot [find_slot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$slot eq ""} {
      error "spares: no room for a group in the channel of heap level $level"
    }
    place_group [llength $groups] $slot
    incr channel_groups
    set found 1
  }
  puts [format "spares: heap level %s channel x %.2f to %.2f um holds %d groups" $level $x0 $x1 $found]
}

# COMMAND AND RESULT
foreach {px py} $spare_extra_points {
  set slot [find_slot [expr {$core_x0 + $px - 1.08}] [expr {$core_y0 + $py - 1.08}]]
  if {$slot eq ""} {
    error "spares: no room for a group near ($px, $py)"
  }
  place_group [llength $groups] $slot
}

# Supply pins first: global_connect skips dont_touch cells.
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# COVERAGE
# The farthest point of any row from its nearest group, along x plus y
set farthest 0.0
set farthest_at {}
foreach row $rows {
  lassign $row y row_x0 row_x1
  set py [expr {($y + 135) / double($dbu)}]
  for {set x $row_x0} {$x <= $row_x1} {incr x 1000} {
    set px [expr {$x / double($dbu)}]
    set nearest ""
    foreach group $groups {
      lassign $group name gx gy gx0 gx1
      set gx0 [expr {$gx0 / double($dbu)}]
      set gx1 [expr {$gx1 / double($dbu)}]
      set dx [expr {$px < $gx0 ? $gx0 - $px : ($px > $gx1 ? $px - $gx1 : 0.0)}]
      set distance [expr {$dx + abs($py - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $px $py]
    }
  }
}
puts [format "spares: %d groups (%d on the grid, %d grid points over macros, %d in heap channels, %d over the command and result units), %d cells of %.3f um, farthest row point %.1f um from a group at (%.1f, %.1f)" \
  [llength $groups] $grid_groups $skipped $channel_groups [expr {[llength $spare_extra_points] / 2}] \
  [expr {[llength $groups] * [llength $masters] / 2}] [expr {$group_width / double($dbu)}] $farthest {*}$farthest_at]

write_db $build/2_4_spares.odb
