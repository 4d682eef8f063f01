source flow/platform.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# HOLD CELLS
# Names that hold repair gives: repair_timing's own (holdN), the tree stage's
# chain heads and leftover patches, and the ECO stage's patches. insert_buffer
# appends a number to the name it is given (hold_patch_9 became
# hold_patch_916658 in r16), so the patterns end in digits only.
set hold_pattern {^(hold|hold_patch_|chain_head_hold_|eco_hold_)[0-9]+$}
set holds {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName] -> origin]} {
    lappend holds $inst
    dict incr origins [string trimright $origin _]
    dict incr masters [[$inst getMaster] getName]
  }
}
if {[llength $holds] == 0} {
  puts "hold_cells 0 FAIL (no cell in $::env(CHECK_ODB) has a hold repair name)"
  exit 1
}

# The cone walks below recurse once a logic level
interp recursionlimit {} 20000

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  return $net
}

# Register name prefix up to the first dot; a name without one is top level
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set dot [string first . $name]
  if {$dot < 0} {
    return "top-level registers"
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# ENDPOINTS OF A NET
# Kinds of endpoint in the net's fanout cone, through buffers and logic:
# scan (an SI pin or a scan_out port), port (another output port), gate (a
# clock gate's enable) or unit:NAME (a flop's D or a macro input).
proc endpoints {net} {
  global ends
  if {[dict exists $ends $net]} {
    return [dict get $ends $net]
  }
  dict set ends $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lappend found [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk $pin]} {
        lappend found unit:[unit_of $inst]
      }
    } elseif {[string match ICG* [$master getName]]} {
      if {$pin in {ENA SE}} {
        lappend found gate
      }
    } elseif {[is_register $master]} {
      switch -- $pin {
        SI {lappend found scan}
        D {lappend found unit:[unit_of $inst]}
        default {lappend found "pin $pin of a flop"}
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [set next [signal_net $output]] ne ""} {
          lappend found {*}[endpoints $next]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ends $net $found
  return $found
}

# STARTPOINTS OF A NET
# register (a flop or macro output), scan (a scan_in port) or port (another
# input port), through buffers and logic. Clock and constant drivers add none.
proc startpoints {net} {
  global starts
  if {[dict exists $starts $net]} {
    return [dict get $starts $net]
  }
  dict set starts $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "clk"} {
      lappend found [expr {[string match scan_in* [$bterm getName]] ? "scan" : "port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      lappend found register
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [set previous [signal_net $input]] ne ""} {
        lappend found {*}[startpoints $previous]
      }
    }
  }
  set found [lsort -unique $found]
  dict set starts $net $found
  return $found
}

# CLOCK GATE OF A FLOP
# The nearest clock gate up the flop's clock net through the tree's buffers,
# or the clock port.
proc clock_domain {inst} {
  global untraced
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![is_buffer [$driver getMaster]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set untraced [$inst getName] 1
  return [$inst getName]
}

# Input port that drives a net through buffers, or ""
proc port_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getMaster]] || [set net [signal_net [$driver findITerm A]]] eq ""} {
      return ""
    }
  }
}

# Flop whose QN drives a net through buffers, or "" for a port or logic
proc chain_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return $driver
    }
    if {![is_buffer $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Flops whose SI a net reaches through buffers, and the scan_out port it reaches, if any
proc chain_sinks {net} {
  set sinks {}
  set tail ""
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set tail [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[is_buffer [$inst getMaster]] && [set next [signal_net [$inst findITerm Y]]] ne ""} {
        lappend front $next
      }
    }
  }
  return [list $sinks $tail]
}

# CLASS OF EACH HOLD CELL
# A path ending on a scan input is a chain link whatever its start. Any other
# path from an input port or to an output port is a port path. The rest are
# classed by their end: a clock gate's enable, or the unit of the register.
set ends {}
set starts {}
set classes_of {}
set unclassed {}
foreach inst $holds {
  set input [signal_net [$inst findITerm A]]
  set output [signal_net [$inst findITerm Y]]
  set classes {}
  if {$input ne "" && $output ne ""} {
    set from [startpoints $input]
    foreach end [endpoints $output] {
      if {$end eq "scan"} {
        lappend classes "scan chain links"
      } elseif {$end eq "port"} {
        lappend classes "port paths"
      } else {
        if {"port" in $from || "scan" in $from} {
          lappend classes "port paths"
        }
        if {"register" in $from} {
          lappend classes [expr {$end eq "gate" ? "clock-gate enables" : [string map {unit: {}} $end]}]
        }
      }
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    lappend unclassed [$inst getName]
  }
  dict set classes_of $inst $classes
}

# AREA AND LEAKAGE
# Leakage at TT from the kit's state-dependent tables, at the default state
# probabilities (the testbench's activity is not read here).
foreach vt {L SL} {
  foreach lib [cell_libs TT $vt] {
    read_liberty $lib
  }
}
set scene [sta::cmd_scene]
foreach inst $holds {
  set master [$inst getMaster]
  dict set area_of $inst [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    puts "hold_cells FAIL (no timing instance for [$inst getName])"
    exit 1
  }
  dict set leakage_of $inst [expr {1e6 * [lindex [sta::instance_power $sta_inst $scene] 2]}]
}

# TOTALS BY CLASS
# Each class holds its cells, those of them on other classes too, area and leakage.
set totals {}
set extra 0
dict for {inst classes} $classes_of {
  set on_several [expr {[llength $classes] > 1}]
  set rows $classes
  if {$on_several} {
    lappend rows shared
    incr extra [expr {[llength $classes] - 1}]
  }
  foreach class $rows {
    if {![dict exists $totals $class]} {
      dict set totals $class {cells 0 shared 0 area 0.0 leakage 0.0}
    }
    dict with totals $class {
      incr cells
      incr shared $on_several
      set area [expr {$area + [dict get $area_of $inst]}]
      set leakage [expr {$leakage + [dict get $leakage_of $inst]}]
    }
  }
}

# SCAN LINKS BY CLOCK GATE
# A link joins a flop's QN to the next flop's SI. It runs across gates when
# the two flops sit behind different clock gates, and a chain end is the link
# from a scan_in port or to a scan_out port. Each chain link cell is counted
# once, across gates when any link that it serves is.
proc link_kind {source sink} {
  if {$source eq "" || $sink eq ""} {
    return end
  }
  return [expr {[clock_domain $source] eq [clock_domain $sink] ? "same" : "different"}]
}

set untraced {}
set all_links {same 0 different 0 end 0}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [set net [signal_net [$inst findITerm SI]]] ne ""} {
    dict incr all_links [link_kind [chain_source $net] $inst]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    dict incr all_links end
  }
}

set links {same 0 different 0 end 0}
set served {same {} different {} end {}}
dict for {inst classes} $classes_of {
  if {"scan chain links" ni $classes} {
    continue
  }
  lassign [chain_sinks [signal_net [$inst findITerm Y]]] sinks tail
  set source [chain_source [signal_net [$inst findITerm A]]]
  set kinds {}
  foreach sink $sinks {
    set kind [link_kind $source $sink]
    lappend kinds $kind
    dict lappend served $kind [$sink getName]
  }
  if {$tail ne ""} {
    lappend kinds end
    dict lappend served end $tail
  }
  if {[llength $kinds] == 0} {
    dict incr links other
  }
  foreach kind {different end same} {
    if {$kind in $kinds} {
      dict incr links $kind
      break
    }
  }
}

# PORT PATHS BY INPUT BUS
# Port path cells that an input port drives through buffers alone, by bus.
# The rest sit behind logic or lead to output ports.
set port_buses {}
dict for {inst classes} $classes_of {
  if {"port paths" ni $classes} {
    continue
  }
  set port [port_source [signal_net [$inst findITerm A]]]
  dict incr port_buses [expr {$port eq "" ? "other" : [regsub {\[[0-9]+\]$} $port {}]}]
}

# REPORT
# Units in name order, then the top-level registers, ports, gate enables and
# anything unforeseen.
set named {{scan chain links} {top-level registers} {port paths} {clock-gate enables} shared}
set units {}
set unforeseen {}
foreach class [dict keys $totals] {
  if {[string match {[gu]_*} $class]} {
    lappend units $class
  } elseif {$class ni $named} {
    lappend unforeseen $class
  }
}
set order [concat [list "scan chain links"] [lsort -dictionary $units] [lrange $named 1 3] $unforeseen shared]
set lines {}
foreach class $order {
  if {![dict exists $totals $class]} {
    continue
  }
  dict with totals $class {
    lappend lines [format "hold_class %-22s cells %5d shared %5d area_um2 %8.2f leakage_uw %.3f" "{$class}" $cells $shared $area $leakage]
  }
}
lappend lines [format "hold_scan_links cells %d across clock gates %d (links %d of %d) within one gate %d (links %d of %d) at a chain end %d (links %d of %d)" \
  [tcl::mathop::+ {*}[dict values $links]] \
  {*}[concat {*}[lmap kind {different same end} {list [dict get $links $kind] [llength [lsort -unique [dict get $served $kind]]] [dict get $all_links $kind]}]]]
if {[dict size $untraced] > 0} {
  lappend lines "hold_scan_links: [dict size $untraced] flops with no clock gate or clock port found, each counted as a gate of its own"
}
if {[dict exists $links other]} {
  lappend lines "hold_scan_links: [dict get $links other] chain link cells reach no SI pin through buffers alone"
}
set buses [lsort [lsearch -all -inline -not [dict keys $port_buses] other]]
if {[dict exists $port_buses other]} {
  lappend buses other
}
lappend lines "hold_port_paths [join [lmap bus $buses {string cat $bus " " [dict get $port_buses $bus]}] ", "]"
lappend lines "hold_origins [join [lmap {name count} $origins {string cat $name " " $count}] ", "]"
lappend lines "hold_masters [join [lmap {name count} $masters {string cat $name " " $count}] ", "]"

# TOTAL
# The class counts less the extra counts of shared cells must give every hold
# cell found, or some cell reached no classed endpoint.
set counts 0
dict for {class row} $totals {
  if {$class ne "shared"} {
    incr counts [dict get $row cells]
  }
}
set counted [expr {$counts - $extra}]
set total_area [tcl::mathop::+ {*}[dict values $area_of]]
set total_leakage [tcl::mathop::+ {*}[dict values $leakage_of]]
set verdict [expr {$counted == [llength $holds] ? "PASS" : "FAIL"}]
lappend lines [format "hold_cells_total %d of %d found (%d class counts less %d for shared cells) area_um2 %.2f leakage_uw %.3f %s" \
  $counted [llength $holds] $counts $extra $total_area $total_leakage $verdict]
foreach name [lrange $unclassed 0 9] {
  lappend lines "hold_classes: $name reaches no classed endpoint"
}

foreach line $lines {
  puts $line
}
if {[info exists ::env(HOLD_CLASSES_REPORT)]} {
  set file [open $::env(HOLD_CLASSES_REPORT) w]
  puts $file "# generated by scripts/hold_classes.tcl from $::env(CHECK_ODB)"
  puts $file [join $lines \n]
  close $file
}
if {$verdict ne "PASS"} {
  exit 1
}
