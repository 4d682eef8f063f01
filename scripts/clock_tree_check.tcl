source flow/platform.tcl
source flow/settings/floorplan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failed 0

# Limits of the plan's clock and outline budgets
set skew_limit_ps 100.0
set insertion_limit_ps 500.0
set outline_tolerance_um 0.01

# OUTLINE AND UTILIZATION
# The core must be the frozen outline. Utilization counts every placed cell
# and macro except fill, against the core area.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
lassign $frozen_core frozen_width frozen_height
set outline_ok [expr {abs($core_width - $frozen_width) <= $outline_tolerance_um && abs($core_height - $frozen_height) <= $outline_tolerance_um}]
set verdict [expr {$outline_ok ? "PASS" : "FAIL"}]
puts [format "utilization_pct %.1f core %.3f x %.3f um frozen %.3f x %.3f um %s" \
  $utilization $core_width $core_height $frozen_width $frozen_height $verdict]
if {!$outline_ok} {
  set failed 1
}

# TIMING VIEWS AT SS
foreach vt {L SL} {
  foreach lib [cell_libs SS $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc flow/constraints/bse.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}

# CLOCK ARRIVALS
# Skew is the spread of the flops' clock arrivals; insertion delay is the
# latest arrival at any register or macro clock pin. Spare flops (instance
# names spare_*) have their clock pin tied low and are no sinks, so they are
# skipped by name and counted. Any other register without an arrival fails.
sta::worst_slack_cmd max
set flop_times {}
set all_times {}
set latest ""
set spares 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match spare_* [sta::get_full_name $pin]]} {
    incr spares
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  set time [expr {1e12 * [lindex [dict values [dict get $times clk]] 0]}]
  lappend all_times $time
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend flop_times $time
  }
  if {$latest eq "" || $time > $latest} {
    set latest $time
    set latest_pin [sta::get_full_name $pin]
  }
}
if {[llength $flop_times] == 0} {
  puts "clock_skew_ps unknown limit $skew_limit_ps FAIL (no clocked flops in $::env(CHECK_ODB))"
  exit 1
}
set flop_times [lsort -real $flop_times]
set skew [expr {[lindex $flop_times end] - [lindex $flop_times 0]}]
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set verdict [expr {$skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
puts [format "clock_skew_ps %.1f limit %g %s (%d flops from %.1f to %.1f ps, mean %.1f ps at SS, %s parasitics, %d spare flops skipped)" \
  $skew $skew_limit_ps $verdict [llength $flop_times] [lindex $flop_times 0] [lindex $flop_times end] $mean $parasitics $spares]
if {$verdict ne "PASS"} {
  set failed 1
}
set verdict [expr {$latest <= $insertion_limit_ps ? "PASS" : "FAIL"}]
puts [format "insertion_delay_ps %.1f limit %g %s (latest at %s)" $latest $insertion_limit_ps $verdict $latest_pin]
if {$verdict ne "PASS"} {
  set failed 1
}
foreach pin [lrange $unclocked 0 9] {
  puts "clock_tree_check: $pin has no arrival of clk"
}
set verdict [expr {[llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts "clock_unclocked_registers [llength $unclocked] limit 0 $verdict ($spares spare flops skipped by name)"
if {$verdict ne "PASS"} {
  set failed 1
}
exit $failed
