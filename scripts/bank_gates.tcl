read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set expected_pins 16

# BANK CLOCK PINS
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    dict set macros [$inst getName] $inst
  }
}
set pins {}
foreach name [lsort [dict keys $macros]] {
  foreach pin_name {rclk wclk} {
    set iterm [[dict get $macros $name] findITerm $pin_name]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
}

# DRIVER AND SINKS OF EACH PIN NET
# A pin passes when its net is driven by the GCLK of a clock gate and reaches
# nothing else.
set results {}
set driver_pins {}
foreach iterm $pins {
  set inst_name [[$iterm getInst] getName]
  set pin "$inst_name/[[$iterm getMTerm] getName]"
  set driver_name none
  set problems {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend problems "unconnected"
  } else {
    set drivers {}
    set sinks 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      } elseif {[[$other getInst] getName] ne $inst_name || [[$other getMTerm] getName] ne [[$iterm getMTerm] getName]} {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
    if {[llength $drivers] != 1} {
      lappend problems "[llength $drivers] drivers on net [$net getName]"
    } else {
      set driver [lindex $drivers 0]
      set master [[[$driver getInst] getMaster] getName]
      set driver_name [[$driver getInst] getName]
      if {![string match ICG* $master] || [[$driver getMTerm] getName] ne "GCLK"} {
        lappend problems "driven by $master/[[$driver getMTerm] getName], not a clock gate"
      }
    }
    if {$sinks > 0} {
      lappend problems "$sinks other sinks on net [$net getName]"
    }
  }
  if {$driver_name ne "none"} {
    dict lappend driver_pins $driver_name $pin
  }
  lappend results [list $pin $driver_name $problems]
}

# REPORT
set passed 0
foreach result $results {
  lassign $result pin driver_name problems
  if {$driver_name ne "none" && [llength [dict get $driver_pins $driver_name]] > 1} {
    lappend problems "driver shared by [llength [dict get $driver_pins $driver_name]] bank pins"
  }
  if {[llength $problems] == 0} {
    incr passed
    puts "bank_gate $pin driver $driver_name PASS"
  } else {
    puts "bank_gate $pin driver $driver_name FAIL ([join $problems {, }])"
  }
}

set found [llength $pins]
set verdict [expr {$found == $expected_pins && $passed == $expected_pins ? "PASS" : "FAIL"}]
puts "bank_gate_pins $passed of $expected_pins $verdict ($found bank clock pins found in $::env(CHECK_ODB), each must have a clock gate of its own)"
if {$verdict ne "PASS"} {
  exit 1
}
