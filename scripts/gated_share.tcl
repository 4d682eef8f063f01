read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit_pct 90.0
set clock_port clk

# CLOCK SOURCE OF A NET
# Traced back through the buffers and inverters of the tree to the clock
# port; "gated" when a clock gate's output lies on the way.
proc clock_source {net} {
  global sources clock_port
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  set result other
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock_port} {
      set result port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [[$driver findITerm CLK] getNet]
      if {$upstream ne "NULL" && [clock_source $upstream] in {port gated}} {
        set result gated
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set upstream [[$driver findITerm A] getNet]
      if {$upstream ne "NULL"} {
        set result [clock_source $upstream]
      }
    }
  }
  dict set sources $net $result
  return $result
}

# FLOPS
# Spare flops (instance names spare_*) have their clock pin tied low and sit
# behind no gate, so they are counted apart and the share is judged over the
# design's own flops.
set sources {}
set counts {port 0 gated 0 other 0}
set spare_counts {port 0 gated 0 other 0}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "other" : [clock_source $net]}]
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_counts $source
    continue
  }
  if {$source eq "other" && [dict get $counts other] < 10} {
    puts "gated_share: [$inst getName] is clocked from neither $clock_port nor a clock gate on it"
  }
  dict incr counts $source
}
set flops [expr {[dict get $counts port] + [dict get $counts gated] + [dict get $counts other]}]
set spares [expr {[dict get $spare_counts port] + [dict get $spare_counts gated] + [dict get $spare_counts other]}]
if {$flops == 0} {
  puts "gated_share_pct unknown limit $limit_pct FAIL (no flops in $::env(CHECK_ODB) other than $spares spare flops)"
  exit 1
}

set all_gated [expr {[dict get $counts gated] + [dict get $spare_counts gated]}]
set share_all [expr {100.0 * $all_gated / ($flops + $spares)}]
puts [format "gated_share: %.1f%% with the spare flops (%d of %d flops behind a clock gate; spares: %d gated, %d straight from %s, %d tied or from elsewhere)" \
  $share_all $all_gated [expr {$flops + $spares}] [dict get $spare_counts gated] [dict get $spare_counts port] $clock_port [dict get $spare_counts other]]
set share [expr {100.0 * [dict get $counts gated] / $flops}]
set verdict [expr {$share >= $limit_pct && [dict get $counts other] == 0 ? "PASS" : "FAIL"}]
puts [format "gated_share_pct %.1f limit %g %s (over the design's own flops, %d spare flops apart: %d of %d flops behind a clock gate, %d straight from %s, %d from elsewhere; %.1f%% with the spare flops)" \
  $share $limit_pct $verdict $spares [dict get $counts gated] $flops [dict get $counts port] $clock_port [dict get $counts other] $share_all]
if {$verdict ne "PASS"} {
  exit 1
}
