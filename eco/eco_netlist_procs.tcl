proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "$::label netlist: $message"
    exit 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  expect {$inst ne "NULL"} "$name is not in the start database"
  return $inst
}

proc cell {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Back from a net through buffers, as far as the first other cell
proc source_of {net} {
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return NULL
    }
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB)} [cell $inst]]} {
      return $pin
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# A spare whose output is open and whose inputs are all on its group's ties
proc spare_free {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
      return 0
    }
  }
  return 1
}
