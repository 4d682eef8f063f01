# TARGETS
set target_utilization 0.56
set target_aspect 1.4
set target_edges {
  post_* west
  cmd_*  east
  res_*  east
  clk    north
  rst_n  north
  scan_* north
}
set target_orientations {even MY odd R0 table MY}
set target_top_layer M7
set target_chains 8
set hold_buffers_per_input 5

# SETTINGS AND DATABASES
source $::env(FLOORPLAN_SETTINGS)
source flow/settings/place.tcl
source flow/settings/synth.tcl
read_db $::env(PLACED_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / 1e3}]
}

proc first_match {patterns name} {
  foreach {pattern edge} $patterns {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return none
}

# FLOW SETTINGS
judge [expr {$core_utilization == $target_utilization}] "settings: utilization $core_utilization, target $target_utilization"
judge [expr {$aspect_ratio == $target_aspect}] "settings: height/width $aspect_ratio, target $target_aspect"
judge [expr {$max_routing_layer eq $target_top_layer}] "settings: top routing layer $max_routing_layer, target $target_top_layer"
judge [expr {$min_routing_layer in {M1 M2}}] "settings: bottom routing layer $min_routing_layer"
judge [expr {$supply_pin_layer eq $target_top_layer}] "settings: supply pins on $supply_pin_layer, target $target_top_layer"
judge [expr {$scan_chains == $target_chains}] "settings: $scan_chains scan chains, target $target_chains"
foreach {bank orientation} $target_orientations {
  set given [expr {[dict exists $macro_orientations $bank] ? [dict get $macro_orientations $bank] : "none"}]
  judge [expr {$given eq $orientation}] "settings: $bank macros $given, target $orientation"
}
set wrong_edges 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set given [first_match $pin_edges $name]
  set edge [first_match $target_edges $name]
  if {$given ne $edge} {
    puts "FAIL settings: port $name is given the $given edge, its target edge is $edge"
    incr wrong_edges
  }
}
judge [expr {$wrong_edges == 0}] "settings: every port is given its target edge ($wrong_edges wrong)"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
judge [expr {abs($aspect - $target_aspect) < 0.005}] [format "outline %.3f x %.3f um, height/width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
set floorplan_die [$floorplan_block getDieArea]
judge [expr {[$floorplan_die dx] == [$die dx] && [$floorplan_die dy] == [$die dy]}] "outline unchanged since the floorplan"
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
judge [expr {abs($utilization - $target_utilization) < 0.005}] [format "utilization at the floorplan %.1f%% (cells and macros over the core)" [expr {100 * $utilization}]]

# MACROS
set heap {}
set table {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[$master getName] eq "fakeram7_256x32"} {
    set table $inst
  } elseif {[regexp {g_rf_level\[(\d)\].*u_(even|odd)} $name -> level bank]} {
    dict set heap $level $bank $inst
  } else {
    judge 0 "macro $name has no place in the plan"
  }
}
judge [expr {$table ne "" && [dict size $heap] == 4}] "nine macros: the table and four heap levels of two banks"

set halo_x [expr {round([lindex $macro_halo 0] * 1e3)}]
set halo_y [expr {round([lindex $macro_halo 1] * 1e3)}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set previous_bottom {}
foreach level [lsort -integer [dict keys $heap]] {
  set even [dict get $heap $level even]
  set odd [dict get $heap $level odd]
  foreach bank {even odd} {
    set inst [dict get $heap $level $bank]
    set orientation [$inst getOrient]
    judge [expr {$orientation eq [dict get $target_orientations $bank]}] "level $level $bank bank $orientation"
  }
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  set channel [expr {[$odd_box xMin] - [$even_box xMax]}]
  judge [expr {$channel > 0 && abs([$odd_box yMin] - [$even_box yMin]) < 100}] [format "level %d banks face across a %.2f um channel" $level [um $channel]]
  judge [expr {[$core xMax] - [$odd_box xMax] < 1000}] "level $level on the east edge"

  # Room at the pin faces for the hold buffers of both banks
  set inputs 0
  foreach inst [list $even $odd] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      }
    }
  }
  set room [expr {double($channel - 2 * $halo_x) * [$odd_box getDY]}]
  set needed [expr {double($inputs) * $hold_buffers_per_input * $buffer_area}]
  judge [expr {$room >= $needed}] [format "level %d channel %.0f um2 holds %d hold buffers (%.0f um2)" $level [expr {$room / 1e6}] [expr {$inputs * $hold_buffers_per_input}] [expr {$needed / 1e6}]]
  if {$previous_bottom ne ""} {
    judge [expr {[$odd_box yMax] <= $previous_bottom}] "level $level below level [expr {$level - 1}]"
  }
  set previous_bottom [$odd_box yMin]
}
set heap_top [[[dict get $heap [lindex [lsort -integer [dict keys $heap]] 0] odd] getBBox] yMax]

if {$table ne ""} {
  set box [$table getBBox]
  judge [expr {[$table getOrient] eq [dict get $target_orientations table]}] "length table [$table getOrient], pins toward the lanes"
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  judge [expr {abs($middle - $core_middle) < 0.05 * [$core dy] && [$box xMin] < [$core xMin] + 0.3 * [$core dx]}] "length table east of the merge at mid-height"
}

# Macros block M1 to M4 only, so M5 to M7 run over them
foreach master_name {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  set layers {}
  foreach box [[$db findMaster $master_name] getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  set layers [lsort -unique $layers]
  judge [expr {[llength [lsearch -all -inline -not -regexp $layers {^M[1-4]$}]] == 0}] "$master_name blocks [join $layers {, }]"
}

# KEEP-OUTS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
# No row reaches into a keep-out, so no legal cell can
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "  row [$row getName] reaches into a macro keep-out"
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no row in a macro keep-out ($intruders found)"

# Once legalized, no cell either
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [[$row getBBox] xMin]
}
set legal 1
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![[$inst getMaster] isBlock] && (![dict exists $rows $y] || ($x - [dict get $rows $y]) % 54 != 0)} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $macro_boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {$intruders < 10} {
          puts "  [$inst getName] lies in a macro keep-out"
        }
        incr intruders
      }
    }
  }
  judge [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders found)"
} else {
  puts "NOTE cells not legalized yet, keep-outs judged by the rows"
}

# PINS
set pins {}
set high_layers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $target_top_layer] getRoutingLevel]} {
        incr high_layers
      }
    }
  }
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    judge [expr {$layer eq $target_top_layer}] "$name pins on $layer"
    continue
  }
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  dict set pins $name [list $edge [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
judge [expr {$high_layers == 0}] "no port above $target_top_layer"
set misplaced 0
dict for {name pin} $pins {
  set edge [first_match $target_edges $name]
  if {[lindex $pin 0] ne $edge} {
    puts "FAIL port $name on the [lindex $pin 0] edge, its target edge is $edge"
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] "every port on its target edge ($misplaced misplaced)"

# Every bus in bit order along its edge: pin centres strictly rising or
# strictly falling with the bit number (y on the west and east edges, x on the
# north and south edges)
set buses {}
dict for {name pin} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    lassign $pin edge y x
    dict lappend buses $bus [list $bit $edge [expr {$edge in {north south} ? $x : $y}]]
  }
}
set scrambled 0
dict for {bus members} $buses {
  set members [lsort -integer -index 0 $members]
  set edges [lsort -unique [lmap member $members {lindex $member 1}]]
  set rising 0
  set falling 0
  set first_break {}
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [lindex $members [expr {$i - 1}]] bit_a - pos_a
    lassign [lindex $members $i] bit_b - pos_b
    if {$pos_b > $pos_a} {
      incr rising
    } else {
      incr falling
    }
  }
  if {[llength $edges] != 1 || ($rising > 0 && $falling > 0)} {
    # Name the first pair that runs against the bus's main direction
    set main [expr {$rising >= $falling ? 1 : -1}]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] bit_a - pos_a
      lassign [lindex $members $i] bit_b - pos_b
      if {($pos_b - $pos_a) * $main <= 0} {
        set first_break [format "%s\[%d\] at %.3f um, %s\[%d\] at %.3f um" $bus $bit_a [um $pos_a] $bus $bit_b [um $pos_b]]
        break
      }
    }
    puts "FAIL port bus $bus: bits out of bit order along the [join $edges /] edge ($rising steps one way, $falling the other; first: $first_break)"
    incr scrambled
  }
}
judge [expr {$scrambled == 0 && [dict size $buses] > 0}] "every bus in bit order along its edge ([dict size $buses] buses, $scrambled out of order)"

# Postings in stream order, stream 0 at the north end, each stream together
set spans {}
dict for {name pin} $pins {
  if {[regexp {^post_(\w+)\[(\d+)\]$} $name -> field bit]} {
    set stream [expr {$bit / [dict get {valid 1 ready 1 last 1 doc 24 tf 8 len 8} $field]}]
    set y [lindex $pin 1]
    if {[dict exists $spans $stream]} {
      lassign [dict get $spans $stream] low high
      dict set spans $stream [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set spans $stream [list $y $y]
    }
  }
}
set ordered 1
for {set stream 1} {$stream < [dict size $spans]} {incr stream} {
  if {[lindex [dict get $spans $stream] 1] >= [lindex [dict get $spans [expr {$stream - 1}]] 0]} {
    set ordered 0
  }
}
judge [expr {$ordered && [dict size $spans] == 8}] "postings pins in stream order from the north, each stream together"

set lowest [$die yMax]
dict for {name pin} $pins {
  if {[string match cmd_* $name] || [string match res_* $name]} {
    set lowest [expr {min($lowest, [lindex $pin 1])}]
  }
}
judge [expr {$lowest > $heap_top}] [format "command and result pins above the heap (lowest %.2f um, heap top %.2f um)" [um $lowest] [um $heap_top]]

# SUPPLY GRID
set top_level [[[$db getTech] findLayer $target_top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
judge [expr {$above == 0}] "no supply wire above $target_top_layer"

# SCAN
# Spare flops (instance names spare_*) have every input tied and stay off the
# chains, so they are counted apart.
set plain 0
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && [string match spare_* [$inst getName]]} {
    dict set spare_flops $inst 0
  } elseif {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    incr plain
  }
}
judge [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain flops without scan, [dict size $spare_flops] spare flops apart"

# Each scan enable must come from the scan_en port, through buffers only
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return none
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}
set enables {}
set stray 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {![dict exists $enables $net]} {
    dict set enables $net [source_port $net]
  }
  if {[dict get $enables $net] ne $scan_enable_port} {
    incr stray
  }
}
judge [expr {$stray == 0}] "every scan enable from $scan_enable_port ($stray stray)"

# Chains, once stitched: scan_in[i] through SI and QN to scan_out[i], every flop once
# Repair may buffer a link, and the link may share a flop's output with its
# functional loads, so the walk searches the repeater tree below each net.
proc repeater_outputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $found
}

proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    lappend queue {*}[repeater_outputs $net]
  }
  return ""
}

proc scan_output_net {net} {
  set start $net
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $net
      }
    }
    lappend queue {*}[repeater_outputs $net]
  }
  return $start
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "NOTE scan chains not stitched yet"
} else {
  set visited 0
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$length <= [llength $scan_flops]} {
      set next [scan_successor $net]
      if {$next eq ""} {
        break
      }
      if {[dict exists $spare_flops $next]} {
        dict incr spare_flops $next
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set net [scan_output_net $net]
    set ends 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    judge $ends "chain $chain of $length flops ends on scan_out\[$chain\]"
    lappend lengths $length
    incr visited $length
  }
  set spares_on 0
  dict for {flop visits} $spare_flops {
    if {$visits > 0} {
      puts "  spare flop [$flop getName] on a chain"
      incr spares_on
    }
  }
  judge [expr {$spares_on == 0}] "no spare flop on a chain ($spares_on found, [dict size $spare_flops] spare flops)"
  judge [expr {$visited - $spares_on == [llength $scan_flops]}] "chains hold [expr {$visited - $spares_on}] of [llength $scan_flops] scan flops"
  judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 0.1 * [tcl::mathfunc::max {*}$lengths]}] "chain lengths [join $lengths {, }] within 10%"
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
