source flow/platform.tcl
source flow/corners.tcl
set eco $::env(ECO_DIR)
set label [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco2"}]
set margin_ps $::env(ECO_MARGIN_PS)
read_db $eco/${label}_1_netlist.odb
set block [ord::get_db_block]
set report [open $eco/reports/check.txt w]

proc log {text} {
  puts $text
  puts $::report $text
}

# ECO NETS AND PINS
set eco_nets {}
set estimated {}
foreach line [split [string trim [read [open $eco/reports/netlist_nets.txt]]] \n] {
  lassign $line kind name
  # a net that the edit left without a load has no path and no estimate
  if {$kind eq "loadless"} {
    continue
  }
  lappend estimated $name
  if {![string match spare_* $name]} {
    lappend eco_nets $name
  }
}
set through {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
      lappend through "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# A cell whose input the edit moved onto a tie net is on no ECO net, so it
# is named in ECO_THROUGH, as a pin or as a cell whose outputs are taken.
if {[info exists ::env(ECO_THROUGH)]} {
  set named $::env(ECO_THROUGH)
} else {
  set named {_52374_/Y _52373_/Y}
}
foreach entry $named {
  if {[string first / $entry] >= 0} {
    lappend through $entry
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $entry]]
  if {$inst eq "NULL"} {
    puts "$label check: cell $entry of ECO_THROUGH is not in the database"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name $eco_nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set through [lsort -unique $through]

# PARASITICS
# read_spef drops every estimate, so one SPEF a corner holds the start
# database's extraction and the ECO's nets as estimated from placement.
set ::clock_tree_built 1
read_corners func 0
estimate_parasitics -placement -spef_file $eco/estimate.spef
set listing [open $eco/check_nets.txt w]
puts $listing [join $estimated \n]
close $listing
foreach scene {slow fast} {
  exec python3 eco/eco2_spef.py $::env(START_SPEF) $eco/estimate_$scene.spef $eco/check_nets.txt $eco/check_$scene.spef
  read_spef -corner $scene $eco/check_$scene.spef
}

# ELECTRICAL
# The report names pins, not nets, so its lines are matched against every
# pin of the ECO's nets.
set eco_pins {}
foreach name $eco_nets {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set eco_pins [get_full_name $pin] $name
  }
}
set checks $eco/reports/check_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks
set misses 0
set handle [open $checks]
foreach line [split [read $handle] \n] {
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
    log "electrical: line not understood: $line"
    incr misses
  } elseif {[dict exists $eco_pins $pin]} {
    log "electrical: net [dict get $eco_pins $pin]: $line"
    incr misses
  }
}
close $handle
foreach name $eco_nets {
  set worst 0.0
  set worst_pin {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  log [format "net %s: %d pins, worst slew %.1f ps at %s" $name [llength [get_pins -of_objects [get_nets $name]]] $worst $worst_pin]
}

# TIMING
# Each driver pin is looked up on its own: a list of names handed to
# get_pins in one piece doubles the escapes of bracketed names, and a pin
# that is not found stops the check.
set through_pins {}
foreach pin $through {
  set found [get_pins $pin]
  if {[llength $found] != 1} {
    puts "$label check: driver pin $pin gives [llength $found] pins in the timing graph"
    exit 1
  }
  lappend through_pins $found
}
set worst_setup {}
set worst_hold {}
foreach pin $through found $through_pins {
  foreach {delay scene} {max slow min fast} {
    set path_ends [find_timing_paths -through $found -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      log "timing: no $delay path through $pin"
      incr misses
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [expr {1e12 * [$path_end slack]}]
    set end [get_full_name [$path_end pin]]
    if {$delay eq "max"} {
      if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
        set worst_setup [list $slack $pin $end]
      }
    } elseif {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
      set worst_hold [list $slack $pin $end]
    }
    if {$slack < $margin_ps} {
      log [format "timing: %s slack %.1f ps through %s to %s, under the %.1f ps margin" \
        [expr {$delay eq "max" ? "setup at SS" : "hold at FF"}] $slack $pin $end $margin_ps]
      incr misses
    }
  }
}
log [format "setup at SS: worst %.1f ps through %s to %s" {*}$worst_setup]
log [format "hold at FF: worst %.1f ps through %s to %s" {*}$worst_hold]
report_checks -through $through_pins -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $eco/reports/check_setup.txt
report_checks -through $through_pins -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $eco/reports/check_hold.txt
close $report
puts "$label check: [llength $eco_nets] nets and [llength $through] driver pins, $misses misses"
if {$misses > 0} {
  exit 1
}
