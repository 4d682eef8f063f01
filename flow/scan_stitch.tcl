# SCAN FLOPS BY LOCATION
# Each chain takes one horizontal band of the core, with an equal share of the
# flops, chain 0 at the north edge beside the scan ports. Spare flops stay
# off the chains until an ECO uses one.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}
set flops [lsort -integer -decreasing -index 2 $flops]
set core_width [[$block getCoreArea] dx]

# SNAKE WITHIN EACH BAND
# A band is cut into stripes walked west to east and back. The stripe count
# sqrt(n h / 3 w) balances the width crossed at each turn against the third of
# a stripe's height that an average step climbs.
set chains {}
set band_spans {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set top [lindex $band 0 2]
  set height [expr {max(1, $top - [lindex $band end 2])}]
  set stripes [expr {max(1, round(sqrt(double($length) * $height / (3.0 * $core_width))))}]
  set members [lrepeat $stripes {}]
  foreach flop $band {
    set stripe [expr {min($stripes - 1, int(double($top - [lindex $flop 2]) * $stripes / $height))}]
    lset members $stripe [concat [lindex $members $stripe] [list $flop]]
  }
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lindex $members $stripe]]
  }
  lappend chains $order
  lappend band_spans [list [lindex $band end 2] $top]
}

# STITCHING
# Buffers and ties that drive a net without a load go, with the net, back to
# the first driver that still has one
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach driver $drivers {
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

# SI of each flop takes the QN of the one before, so the chain inverts once a
# flop.
set total_length 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan ports for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous [$scan_in getBBox]
  set x [expr {([$previous xMin] + [$previous xMax]) / 2}]
  set y [expr {([$previous yMin] + [$previous yMax]) / 2}]
  set wire 0.0
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst flop_x flop_y
    incr position
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
  }

  # The port leaves its tie-low driver for the last QN, so the chain ends on
  # the flop as the floorplan check traces it.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_driver $old_net
  set port_box [$scan_out getBBox]
  set wire [expr {$wire + abs(([$port_box xMin] + [$port_box xMax]) / 2 - $x) + abs(([$port_box yMin] + [$port_box yMax]) / 2 - $y)}]

  set total_length [expr {$total_length + $wire}]
  lassign [lindex $band_spans $chain] bottom top
  puts [format "scan_stitch: chain %d, %d flops, y %.1f to %.1f um, %.0f um of wire" $chain \
    [llength [lindex $chains $chain]] [expr {$bottom / 1e3}] [expr {$top / 1e3}] [expr {$wire / 1e3}]]
}
puts [format "scan_stitch: %d flops in %d chains, %.0f um of wire between them" $flop_count $scan_chains [expr {$total_length / 1e3}]]
