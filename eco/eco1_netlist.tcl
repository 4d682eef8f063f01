# ECO 1, netlist: the changed registers' fan-in cones from the patched
# synthesis replace theirs in the released database.
source flow/platform.tcl
set eco $::env(ECO_DIR)
source $eco/cones.tcl
read_db $::env(START_ODB)
set block [ord::get_db_block]
set report [open $eco/reports/netlist.txt w]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: $name is not in the start database"
  }
  return $inst
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# FILL
# The final stage filled every gap; the ECO's cells go into gaps.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts $report "fill cells removed: $fill_removed"

# CUT THE CHANGED CONES
# Each changed register's D pin is freed, as is the removed register's; what
# drove them and feeds nothing else is dead logic.
set dead_seeds {}
foreach {endpoint net} $eco_endpoints {
  lassign [split $endpoint /] register pin
  if {$register in $eco_registers_added} {
    continue
  }
  set iterm [[find_inst $register] findITerm $pin]
  lappend dead_seeds [$iterm getNet]
  $iterm disconnect
}

# REMOVED AND ADDED REGISTERS
# The added register takes the removed one's cell, site, leaf clock net, scan
# enable and scan slot (scan in and the net to the next flop's scan in), so
# every chain keeps its length and inversion parity.
if {[llength $eco_registers_removed] != [llength $eco_registers_added]} {
  error "eco1: [llength $eco_registers_removed] registers removed and [llength $eco_registers_added] added"
}
foreach removed $eco_registers_removed added $eco_registers_added {
  set old [find_inst $removed]
  set master [$old getMaster]
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  set status [$old getPlacementStatus]
  set pins {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lappend dead_seeds [dict get $pins D]
  puts $report "register removed: $removed ([$master getName] at [expr {$x / 1e3}] [expr {$y / 1e3}] $orient)"
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $master [db_name $added]]
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus $status
  dict for {pin net} $pins {
    if {$pin ne "D"} {
      [$new findITerm $pin] connect $net
    }
  }
  puts $report "register added: $added in its place, on clock net [[dict get $pins CLK] getName], scan in [[dict get $pins SI] getName], output net [[dict get $pins QN] getName]"
}

# SWEEP
# A cell whose outputs reach no pin is dead, and so on back to the registers.
# Nets are held by name, since a pass may destroy a net that is still listed.
set removed_cells {}
set names {}
foreach net $dead_seeds {
  lappend names [$net getName]
}
set empty_nets {}
while {[llength $names] > 0} {
  set next {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [sinks $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      lappend empty_nets $name
      continue
    }
    if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [[$driver getMaster] getName]]} {
      continue
    }
    set live 0
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [[$iterm getNet] getName]
        if {[llength [sinks [$iterm getNet]]] > 0} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    set empty_nets [concat $empty_nets $outputs]
  }
  set names $next
}
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts $report "dead cells removed: [llength $removed_cells]"
foreach cell [lsort $removed_cells] {
  puts $report "  removed $cell"
}

# LEAVES
# Flop and macro outputs are found by name. An input port is taken after its
# buffers, where the released logic reads it. Of the nets that carry a leaf
# through plain buffers (repair's buffer trees, not hold buffers), a new gate
# reads the one whose driver is nearest the changed registers, so that the
# nets rerouted for the new pins stay local.
set xs {}
set ys {}
foreach {endpoint net} $eco_endpoints {
  lassign [split $endpoint /] register pin
  lassign [[find_inst $register] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

proc nearest_copy {net} {
  set best $net
  set best_distance {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach candidate $front {
      set functional 0
      foreach iterm [sinks $candidate] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          set functional 1
        }
      }
      set driver {}
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$functional && $driver ne ""} {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $::centre_x) + abs($y - $::centre_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      foreach iterm [sinks $candidate] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
  }
  return $best
}

set leaf_nets {}
foreach {net leaf} $eco_leaves {
  lassign $leaf kind where
  switch $kind {
    CELL {
      set slash [string last / $where]
      set inst [find_inst [string range $where 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $where [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: leaf $where has no net"
      }
      dict set leaf_nets $net [nearest_copy [$iterm getNet]]
    }
    PORT {
      set port_net [[$block findBTerm $where] getNet]
      while {[llength [sinks $port_net]] == 1 && [is_buffer [[lindex [sinks $port_net] 0] getInst]]} {
        set port_net [output_net [[lindex [sinks $port_net] 0] getInst]]
      }
      dict set leaf_nets $net [nearest_copy $port_net]
    }
    default {
      error "eco1: leaf $net of kind $kind has no place in the database"
    }
  }
  puts $report "leaf $net: $kind $where -> [[dict get $leaf_nets $net] getName]"
}

# NEW CONE CELLS
proc eco_net {name} {
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  set db_net [$::block findNet [db_name eco1_$name]]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $::block [db_name eco1_$name]]
  }
  return $db_net
}

set added_cells {}
foreach {name cell} $eco_cells {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name eco1_$name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added_cells "[$inst getName] $master_name"
}
foreach {endpoint net} $eco_endpoints {
  lassign [split $endpoint /] register pin
  [[find_inst $register] findITerm $pin] connect [eco_net $net]
}
global_connect
puts $report "cone cells added: [llength $added_cells]"
foreach cell $added_cells {
  puts $report "  added $cell"
}
close $report
puts "eco1 netlist: $fill_removed fill cells removed, [llength $removed_cells] dead cells and [llength $eco_registers_removed] register removed, [llength $added_cells] cone cells and [llength $eco_registers_added] register added"
write_db $eco/eco1_1_netlist.odb
