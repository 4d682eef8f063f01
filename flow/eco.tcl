source flow/platform.tcl
source flow/corners.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $route_threads

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_corners func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells
foreach vt {L SL} {
  if {$vt ni $repair_vts} {
    set_dont_use *_ASAP7_75t_$vt
  }
}
set block [ord::get_db_block]

# ROUTED PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef -corner slow $build/eco_routed.spef
read_spef -corner fast $build/eco_routed.spef
read_constraints
corner_slacks "eco: routed"
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco_hold.txt
# FLAVOUR SWAPS
# A cell and its other flavours share one footprint and pin shapes, so a swap
# needs no new wiring. Logic cells and flops on setup misses at SS take SLVT,
# and SLVT cells on hold misses at FF go back to LVT where their setup slack
# allows. Flops count too: in run r12 the setup misses ran from LVT stream
# head flops through SLVT logic only, into the merge's P registers, whose gate
# gate skew no longer delays since one of its registers is a port register
# (doc/plan.rst, Clocking).
# The swaps are listed here on extracted parasitics, in one pass, and applied
# by eco_apply.tcl in a session of its own: swapping a cell under loaded
# parasitics crashed OpenSTA, and extraction drops the router's patches from
# the database in memory.
proc flavour_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name] || [regexp {^(ICG|TIE|DECAP|FILLER|TAP|HB)} $name]} {
    return {}
  }
  set other [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
  if {$other eq "NULL"} {
    return {}
  }
  # No cell of the clock tree: a flop's clock pin is on a clock net, but its
  # outputs are not
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return {}
    }
  }
  return [list [$inst getName] [$other getName]]
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

# Paths are read whole before any slack query, which can rebuild the
# search under the path objects. On setup every path under the margin counts,
# not only each endpoint's worst (in run r12 the next launching flop of the
# same endpoints missed by 3.8 ps after the worst one's swap), with the
# register it ends on.
set setup_insts {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count $eco_setup_paths_per_endpoint -slack_max $eco_setup_margin_ps] {
  lappend setup_insts {*}[path_insts $path_end]
  set end_pin [$path_end pin]
  if {![$end_pin is_top_level_port]} {
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    if {$end_inst ne "NULL"} {
      lappend setup_insts $end_inst
    }
  }
}
set hold_insts {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
  lappend hold_insts {*}[path_insts $path_end]
}

set swaps {}
foreach inst [lsort -unique $setup_insts] {
  set swap [flavour_swap $inst L SL]
  if {$swap ne ""} {
    dict set swaps {*}$swap
  }
}
set faster [dict size $swaps]
foreach inst [lsort -unique $hold_insts] {
  if {[dict exists $swaps [$inst getName]]} {
    continue
  }
  set room 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack eq "" || $slack < $eco_hold_swap_setup_ps} {
        set room 0
      }
    }
  }
  if {$room} {
    set swap [flavour_swap $inst SL L]
    if {$swap ne ""} {
      dict set swaps {*}$swap
    }
  }
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/eco_setup.txt
set swap_file [open $build/eco_swaps.txt w]
dict for {name master} $swaps {
  puts $swap_file "$name $master"
}
close $swap_file
puts "eco: $faster cells on setup misses take SLVT, [expr {[dict size $swaps] - $faster}] on hold misses take LVT"

# HOLD MISSES
# Endpoints that miss hold at either corner, with the reference-pin budgets
# that sign-off reads, are listed for a delay cell in front of their pin
# where setup leaves room. eco_apply.tcl patches them in its own session.
read_exact_constraints
set hold_pins {}
foreach scene {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
    lappend hold_pins [get_full_name [$path_end pin]]
  }
}
set pin_file [open $build/eco_hold_pins.txt w]
foreach pin_name [lsort -unique $hold_pins] {
  set setup [get_property [get_pins $pin_name] slack_max]
  if {$setup ne "" && $setup >= $eco_hold_patch_setup_ps} {
    puts $pin_file $pin_name
  }
}
close $pin_file
puts [format "eco: hold WNS %.1f ps at SS, %.1f ps at FF on sign-off's budgets; %d pins listed for a delay cell" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}] [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
  [llength [lsort -unique $hold_pins]]]

exec openroad -exit -no_init flow/eco_apply.tcl >@ stdout 2>@ stderr
