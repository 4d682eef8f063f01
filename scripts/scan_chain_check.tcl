source flow/settings/synth.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set target_chains 8
set spread_limit 8                      ;# flops between the longest and the shortest chain

# Spare flops (instance names spare_*) stay off the chains until an ECO
# uses one, so they are counted apart and one found on a chain fails.
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] 0
    } else {
      dict set flops [$inst getName] 0
    }
  }
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the count of inverters on the way. Timing repair can
# leave long buffer chains on a flop's output (r11: over 20 in a row ahead of
# a scan input), so the search goes deep.
proc successors {net} {
  set found {}
  set front [list $net 0]
  for {set depth 0} {$depth < 256 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach {net inversions} $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_front [$output getNet] [expr {$inversions + [string match INV* $master]}]
          }
        }
      }
    }
    set front $next_front
  }
  return $found
}

# CHAINS
set failures {}
set scan_inputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$scan_chains != $target_chains || $scan_inputs != $target_chains} {
  lappend failures "$scan_chains chains in the settings and $scan_inputs scan inputs, target $target_chains"
}
set lengths {}
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set found [successors $net]
    if {[llength $found] != 1} {
      set end "a fork or a dead end after $length flops ([llength $found] successors)"
      break
    }
    lassign [lindex $found 0] kind target inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $spares $name]} {
      lappend failures "spare flop $name on chain $chain"
      set visits [dict get $spares $name]
      dict incr spares $name
    } else {
      set visits [dict get $flops $name]
      dict incr flops $name
    }
    if {$visits > 0} {
      set end "a second visit of $name"
      break
    }
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "$name with QN unconnected"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends on $end"
  }
  puts "scan_chain $chain flops $length inversions $inversions end $end"
  lappend report "$chain $length [expr {$inversions % 2}]"
  lappend lengths $length
}

# EVERY FLOP ON ONE CHAIN
set missing 0
dict for {name visits} $flops {
  if {$visits == 0} {
    if {$missing < 10} {
      puts "scan_chain: $name is on no chain"
    }
    incr missing
  }
}
if {$missing > 0} {
  lappend failures "$missing flops on no chain"
}
set spares_off [dict keys [dict filter $spares value 0]]
set spares_on [expr {[dict size $spares] - [llength $spares_off]}]
if {[llength $spares_off] > 0} {
  puts "scan_chain: [llength $spares_off] spare flops on no chain, as expected ([join [lrange $spares_off 0 3] {, }][expr {[llength $spares_off] > 4 ? { and others} : {}}])"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $spread_limit} {
  lappend failures "chain lengths differ by $spread flops"
}
if {[info exists ::env(CHAIN_REPORT)]} {
  set file [open $::env(CHAIN_REPORT) w]
  puts $file [join $report \n]
  close $file
}

foreach failure $failures {
  puts "scan_chain: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts "scan_chains [llength $lengths] flops [expr {[dict size $flops] - $missing}] of [dict size $flops] lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] spread $spread limit $spread_limit $verdict (design flops only, [dict size $spares] spare flops apart, $spares_on of them on a chain)"
if {$verdict ne "PASS"} {
  exit 1
}
