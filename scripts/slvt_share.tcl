read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit_pct 25.0

# Standard cells with a signal pin, so taps, fill and decap are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt_share_pct unknown limit $limit_pct FAIL (no standard cells in $::env(CHECK_ODB))"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share_pct %.1f limit %g %s (%d of %d cells)" $share $limit_pct $verdict $slvt $cells]
if {$verdict ne "PASS"} {
  exit 1
}
