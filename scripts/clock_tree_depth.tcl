# Clock tree depth report: where each register's clock arrival at SS comes
# from, on placement parasitics, for a tree database.
#
#   DEPTH_ODB=build/bse/4_cts.odb DEPTH_OUT=depth.tsv \
#     openroad -exit -no_init scripts/clock_tree_depth.tcl
#
# For each register clock pin it follows the clock net up to the clk port and
# splits the arrival into the tree builder's delay buffers (delaybuf_*), the
# tree stage's gate skew and macro delay buffers (clkdelay_*), and the rest,
# the branch's own depth. It writes one row a pin to DEPTH_OUT (arrival,
# own depth, delay-buffer delay, gate-skew delay, delay buffers, clock gates,
# cells, pin) and prints a summary with the groups whose own depth is
# deepest. A pin without an arrival or a path to the port stops the report;
# spare flops are left out and counted.
source flow/platform.tcl
source flow/corners.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set_thread_count $::env(THREADS)
read_db $::env(DEPTH_ODB)
set ::clock_tree_built 1
read_corners func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
sta::worst_slack_cmd max

proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_tree_depth: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "clock_tree_depth: no clock arrival at $pin_name"
  }
  return [expr {1e12 * [dict get $times clk slow]}]
}

array set cached {}
proc arrival {pin_name} {
  global cached
  if {![info exists cached($pin_name)]} {
    set cached($pin_name) [slow_arrival $pin_name]
  }
  return $cached($pin_name)
}

# Spare flops (instance names spare_*) have their clock pin tied low and are
# no sinks, so they are skipped by name and counted.
set rows {}
set spares 0
foreach spin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $spin]
  if {[string match spare_* $name]} {
    incr spares
    continue
  }
  set time [slow_arrival $name]
  set inst [sta::sta_to_db_inst [$spin instance]]
  set iterm [$inst findITerm [$spin port_name]]
  set balance 0.0
  set skew 0.0
  set balance_cells 0
  set gates 0
  set cells 0
  set reached 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set reached [expr {[llength [$net getBTerms]] > 0}]
      break
    }
    set cell [$driver getInst]
    set cell_name [$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
      incr gates
    }
    if {$input eq "NULL"} {
      break
    }
    set delay [expr {[arrival "$cell_name/[[$driver getMTerm] getName]"] - [arrival "$cell_name/[[$input getMTerm] getName]"]}]
    if {[string match delaybuf_* $cell_name]} {
      set balance [expr {$balance + $delay}]
      incr balance_cells
    } elseif {[string match clkdelay_* $cell_name]} {
      set skew [expr {$skew + $delay}]
    }
    incr cells
    set iterm $input
  }
  if {!$reached} {
    error "clock_tree_depth: $name has no clock path to a port"
  }
  lappend rows [list $time [expr {$time - $balance - $skew}] $balance $skew $balance_cells $gates $cells $name]
}

set out [open $::env(DEPTH_OUT) w]
puts $out "arrival_ps\town_depth_ps\tdelay_buffers_ps\tgate_skew_ps\tdelay_buffers\tgates\tcells\tpin"
foreach row $rows {
  puts $out [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}] "\t"]
}
close $out

# SUMMARY over flops (macro clock pins apart)
set flops [lsearch -all -inline -not -regexp $rows {u_macro/|u_ram/}]
set count [llength $flops]
foreach column {0 1 2} label {arrival "own depth" "delay buffers"} {
  set values [lsort -real [lmap row $flops {lindex $row $column}]]
  puts [format "clock_tree_depth: %-13s min %6.1f mean %6.1f max %6.1f ps at SS over %d flops" $label \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end] $count]
}
set delayed 0
foreach row $flops {
  if {[lindex $row 2] > 0} {
    incr delayed
  }
}
puts [format "clock_tree_depth: %d of %d flops behind delay buffers, %d spare flops skipped" $delayed $count $spares]

# Groups: a register's name without its bit index
set groups [dict create]
foreach row $flops {
  set group [regsub -all {\[[0-9]+\]} [lindex [split [lindex $row 7] /] 0] {[]}]
  dict lappend groups $group $row
}
set ranked {}
dict for {group members} $groups {
  lappend ranked [list [tcl::mathfunc::max {*}[lmap row $members {lindex $row 1}]] $group $members]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry deepest group members
  set times [lmap row $members {lindex $row 0}]
  puts [format "clock_tree_depth: group %s: %d flops, own depth up to %.1f ps, arrival %.1f to %.1f ps, gates %d" \
    $group [llength $members] $deepest [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lindex $members 0 5]]
}
