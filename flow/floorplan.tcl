source flow/platform.tcl
source flow/settings/floorplan.tcl
set build $::env(BUILD_DIR)

read_db $build/1_scan.odb
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells and the macros at the planned
# utilization; the outline is 1.4 times as tall as it is wide.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin2 [expr {2.0 * $core_margin}]
# Outline width w from (w - 2m)(1.4w - 2m) = core area
set die_width [expr {(($aspect_ratio + 1) * $margin2 + sqrt(pow(($aspect_ratio - 1) * $margin2, 2) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]

set site_width 0.054
set row_height 0.270
set core_width [expr {round(($die_width - $margin2) / $site_width) * $site_width}]
set core_height [expr {round(($aspect_ratio * $die_width - $margin2) / $row_height) * $row_height}]

# The outline was fixed at RTL freeze. The computed core is printed first and
# the frozen one is built.
if {[info exists frozen_core]} {
  puts [format "floorplan: computed core %.3f x %.3f um" $core_width $core_height]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + $margin2}]
set die_height [expr {$core_height + $margin2}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2, / %.2f = core %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] $core_utilization $core_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, %.1f%%), outline %.3f x %.3f um, height/width %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_height / $die_width}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Heap levels stack down the east edge from level 5 at the top to level 8 at
# the south edge. Each level's even bank is mirrored so that both pin faces
# open into the channel between the banks, where the level's controller sits.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set table {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeram7_256x32"} {
    set table $inst
  } elseif {[regexp {g_rf_level\[(\d)\].*u_(even|odd)} [string map {\\ ""} $name] -> level bank]} {
    dict set banks $level $bank $inst
  } else {
    error "floorplan: macro $name ([$master getName]) has no place in the plan"
  }
}

set bottom $core_bottom
foreach level [lsort -integer -decreasing [dict keys $banks]] {
  set even [dict get $banks $level even]
  set odd [dict get $banks $level odd]
  set width [expr {[[$odd getMaster] getWidth] / 1e3}]
  set height [expr {[[$odd getMaster] getHeight] / 1e3}]
  set odd_x [snap [expr {$core_right - $width}] $core_left $site_width]
  set even_x [snap [expr {$odd_x - $channel_width - $width}] $core_left $site_width]
  place_macro -macro_name [$odd getName] -location [list $odd_x $bottom] -orientation [dict get $macro_orientations odd]
  place_macro -macro_name [$even getName] -location [list $even_x $bottom] -orientation [dict get $macro_orientations even]
  puts [format "floorplan: level %d banks at x %.3f and %.3f, y %.3f" $level $even_x $odd_x $bottom]
  set bottom [snap [expr {$bottom + $height + $level_gap + $row_height - 1e-3}] $core_bottom $row_height]
}
set heap_top [expr {$bottom - $level_gap}]

# The length table sits on the merge's east side at mid-height, pins toward the lanes.
set table_height [expr {[[$table getMaster] getHeight] / 1e3}]
set table_x [snap [expr {$core_left + $merge_strip_width}] $core_left $site_width]
set table_y [snap [expr {$core_bottom + ($core_height - $table_height) / 2}] $core_bottom $row_height]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation [dict get $macro_orientations table]

# MACRO LEGALITY
# Every macro lies inside the core, fixed, and clear of every other macro and its halo.
set core [$block getCoreArea]
set macros [list $table]
dict for {level pair} $banks {
  lappend macros {*}[dict values $pair]
}
set halo_x [expr {round([lindex $macro_halo 0] * 1e3)}]
set halo_y [expr {round([lindex $macro_halo 1] * 1e3)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] + $halo_x && [$box xMax] > [$other_box xMin] - $halo_x
        && [$box yMin] < [$other_box yMax] + $halo_y && [$box yMax] > [$other_box yMin] - $halo_y} {
      error "floorplan: [$inst getName] overlaps the halo of [$other getName]"
    }
  }
}

# PINS
proc pin_edge {name} {
  foreach {pattern edge} $::pin_edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  error "floorplan: port $name has no edge"
}

set ports {west {} east {} north {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend ports [pin_edge [$bterm getName]] [$bterm getName]
}

# Track positions on a layer, spread evenly from first to last
proc spread {count first last layer_offset pitch} {
  set positions {}
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set value [expr {$first + $i * $step}]
    lappend positions [expr {$layer_offset + round(($value - $layer_offset) / $pitch) * $pitch}]
  }
  return $positions
}

# West: each stream in its own band, stream 0 at the north end, level with its lane
set streams {}
foreach name [dict get $ports west] {
  regexp {^post_(\w+)\[(\d+)\]$} $name -> field bit
  set width [dict get {valid 1 ready 1 last 1 doc 24 tf 8 len 8} $field]
  set order [dict get {valid 0 ready 1 last 2 doc 3 tf 4 len 5} $field]
  dict lappend streams [expr {$bit / $width}] [list $order [expr {$bit % $width}] $name]
}
set band [expr {$core_height / [dict size $streams]}]
dict for {stream members} $streams {
  set names {}
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
    lappend names [lindex $member 2]
  }
  set band_top [expr {$core_top - $stream * $band - 1.0}]
  set band_bottom [expr {$band_top - $band + 2.0}]
  foreach name $names y [spread [llength $names] $band_top $band_bottom 0.012 0.048] {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.096 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

# East: command then result, at the north end above the heap, each bus in
# bit order from the north (bit 0 first)
set names {}
foreach group {cmd_valid cmd_ready cmd_data res_valid res_ready res_last res_data} {
  set members {}
  foreach name [dict get $ports east] {
    if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
      lappend members [list $group [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  set names [concat $names [lsort -integer -index 1 $members]]
}
if {[llength $names] != [llength [dict get $ports east]]} {
  error "floorplan: [expr {[llength [dict get $ports east]] - [llength $names]}] east ports belong to no group"
}
set east_top [expr {$core_top - 1.0}]
set east_bottom [expr {$east_top - $east_pin_span}]
if {$east_bottom < $heap_top} {
  error "floorplan: east pins reach down to $east_bottom, into the heap below $heap_top"
}
foreach member $names y [spread [llength $names] $east_top $east_bottom 0.012 0.048] {
  place_pin -pin_name [lindex $member 2] -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# North: clock in the middle; scan enable, then the scan inputs in bit order,
# running west of it; reset, then the scan outputs in bit order, running east
set sides {west {} east {}}
foreach {side group} {west scan_en west scan_in east rst_n east scan_out} {
  set members {}
  foreach name [dict get $ports north] {
    if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
      lappend members [list [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  foreach member [lsort -integer -index 0 $members] {
    dict lappend sides $side [lindex $member 1]
  }
}
if {[llength [dict get $sides west]] + [llength [dict get $sides east]] + 1 != [llength [dict get $ports north]]
    || "clk" ni [dict get $ports north]} {
  error "floorplan: the north ports are not clk, scan_en, scan_in, rst_n and scan_out"
}
set middle [expr {$die_width / 2}]
set placements [list clk 0]
foreach {side sign} {west -1 east 1} {
  set i 0
  foreach name [dict get $sides $side] {
    incr i
    lappend placements $name [expr {$sign * $i * $north_pin_pitch}]
  }
}
foreach {name offset} $placements {
  set x [expr {0.012 + round(($middle + $offset - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
}

write_db $build/2_1_floorplan.odb
