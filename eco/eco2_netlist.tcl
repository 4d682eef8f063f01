source flow/platform.tcl
set eco $::env(ECO_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $eco/reports/netlist.txt w]

set label eco2
source eco/eco_netlist_procs.tcl

# The field bit that a flop's QN carries, or -1
proc field_bit {pin} {
  if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "QN"} {
    return -1
  }
  if {[regexp {^u_cmd\.word_field\[(\d+)\]_reg$} [plain [[$pin getInst] getName]] -> bit]} {
    return $bit
  }
  return -1
}


# EXPECTED STRUCTURE
# Zero detect and OPEN legality
set detect [find_inst _52373_]
expect {[cell $detect] eq "AND4x1"} "_52373_ is a [cell $detect], not the AND4x1 of the zero detect"
set zero [[$detect findITerm Y] getNet]
expect {$zero ne "NULL" && [$zero getName] eq "_15703_"} "_52373_/Y does not drive net _15703_"
set zero_loads [loads $zero]
expect {[llength $zero_loads] == 1} "net _15703_ has [llength $zero_loads] loads, not one"
set legality_pin [lindex $zero_loads 0]
set legality [$legality_pin getInst]
expect {[pin_name $legality_pin] eq "_52374_/C"} "net _15703_ drives [pin_name $legality_pin], not _52374_/C"
expect {[cell $legality] eq "OR3x1"} "_52374_ is a [cell $legality], not the OR3x1 of the OPEN legality"

set bits {}
foreach pin {A B C D} {
  set source [source_of [[$detect findITerm $pin] getNet]]
  set bit [field_bit $source]
  if {$bit >= 0} {
    lappend bits $bit
    continue
  }
  expect {$source ne "NULL" && [regexp {^AND[2-5]x} [cell [$source getInst]]]} \
    "_52373_/$pin is neither an inverted field bit nor an AND of them"
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set bit [field_bit [source_of [$iterm getNet]]]
      expect {$bit >= 0} "[pin_name $iterm] under _52373_ is not an inverted field bit"
      lappend bits $bit
    }
  }
}
expect {[lsort -integer $bits] eq {0 1 2 3 4 5 6 7 8}} "_52373_ is the AND of inverted field bits [lsort -integer $bits], not 8 to 0"
puts $report "zero detect: _52373_ AND4x1 of the inverted word_field\[8:0\], net _15703_, one load _52374_/C (OR3x1)"

# k registers and their field bits
set registers {}
set data_nets {}
for {set bit 0} {$bit < 9} {incr bit} {
  set register [find_inst "k\[$bit\]_reg"]
  expect {[cell $register] eq "SDFHx1"} "k\[$bit\]_reg is a [cell $register], not an SDFHx1"
  set d_net [[$register findITerm D] getNet]
  expect {$d_net ne "NULL"} "k\[$bit\]_reg/D has no net"
  set inverter [source_of $d_net]
  expect {$inverter ne "NULL" && [regexp {^INVx} [cell [$inverter getInst]]]} "k\[$bit\]_reg/D is not driven by an inverter"
  set found [field_bit [source_of [[[$inverter getInst] findITerm A] getNet]]]
  expect {$found == $bit} "k\[$bit\]_reg/D does not carry word_field\[$bit\]"
  lappend registers $register
  lappend data_nets $d_net
  set others [expr {[llength [loads $d_net]] - 1}]
  puts $report "k\[$bit\]_reg: D on net [plain [$d_net getName]] from [pin_name [driver $d_net]] ([cell [[driver $d_net] getInst]]), $others other loads"
}

# FREE SPARES
# A spare is left out where the access check found a pin without room.
set blocked [split [string trim [read [open $eco/reports/spare_blocked.txt]]] \n]

proc free_spares {role master} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^(spare_\\d+)_${role}_\\d+\$" $name -> group] || [cell $inst] ne $master || $name in $::blocked} {
      continue
    }
    if {[spare_free $inst $group]} {
      lappend found $inst
    }
  }
  return $found
}

set or_spares [free_spares or OR2x2]
set buffer_spares [free_spares buf BUFx4]
expect {[llength $or_spares] >= 9} "[llength $or_spares] free spare OR2x2, nine needed"
expect {[llength $buffer_spares] >= 1} "no free spare BUFx4"

# OR2x2 CHOICE
# A register's distance to a spare adds the OR's A input to the nearest other
# pin of the net that drove D, since the kept wiring of that net ends near
# those pins.
proc other_pin_gap {spare register d_net} {
  set best {}
  foreach iterm [$d_net getITerms] {
    if {[$iterm getInst] eq $register || [$iterm getInst] eq $spare} {
      continue
    }
    set gap [distance [$spare findITerm A] $iterm]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}
set pairs {}
foreach register $registers d_net $data_nets {
  foreach spare $or_spares {
    set cost [expr {[distance [$spare findITerm Y] [$register findITerm D]] + [other_pin_gap $spare $register $d_net]}]
    lappend pairs [list $cost $register $spare]
  }
}
set chosen {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost register spare
  if {[dict exists $chosen $register] || $spare in $taken} {
    continue
  }
  dict set chosen $register $spare
  lappend taken $spare
}

# BUFx4 CHOICE
# Its input's distance to the zero detect plus the spread of its load
proc load_spread {buffer} {
  lassign [centre [$buffer findITerm Y]] x0 y0
  set x1 $x0
  set y1 $y0
  foreach spare $::taken {
    lassign [centre [$spare findITerm B]] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}
set buffer {}
foreach spare $buffer_spares {
  set input_gap [distance [$spare findITerm A] [$detect findITerm Y]]
  set cost [expr {$input_gap + [load_spread $spare]}]
  if {$buffer eq "" || $cost < $best} {
    set buffer $spare
    set best $cost
  }
}

# TIE-LOW NET
set used [concat $taken [list $buffer]]
set tie {}
foreach net [$block getNets] {
  if {![regexp {^spare_\d+_low$} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $used} {
      continue
    }
    set gap [distance $iterm $legality_pin]
    if {$tie eq "" || $gap < $tie_gap} {
      set tie $net
      set tie_gap $gap
      set tie_pin $iterm
    }
  }
}
expect {$tie ne ""} "no spare group's low net to tie _52374_/C to"

# EDIT
# dont_touch also stops a change of connections, so it is lifted on the
# spares used and their tie nets for the edit, and set again after it.
set touched_insts $used
set touched_nets [list $tie]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach object [concat $touched_insts $touched_nets] {
  $object setDoNotTouch 0
}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# OPEN legality
$legality_pin disconnect
$legality_pin connect $tie

# Zero detect to the ORs
set buffered [odb::dbNet_create $block eco2_k_zero]
[$buffer findITerm A] connect $zero
[$buffer findITerm Y] connect $buffered

foreach register $registers d_net $data_nets {
  set spare [dict get $chosen $register]
  regexp {k\\?\[(\d+)\\?\]_reg} [$register getName] -> bit
  set next [odb::dbNet_create $block eco2_k_next_$bit]
  [$register findITerm D] disconnect
  [$spare findITerm A] connect $d_net
  [$spare findITerm B] connect $buffered
  [$spare findITerm Y] connect $next
  [$register findITerm D] connect $next
}
foreach object [concat $touched_insts $touched_nets] {
  $object setDoNotTouch 1
}

# REPORT
set listing [open $eco/reports/netlist_nets.txt w]
foreach net [lsort -unique [concat $touched_nets [list $zero] $data_nets]] {
  puts $listing "changed [plain [$net getName]]"
}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    puts $listing "new [$net getName]"
  }
}
close $listing
puts $report "tie: _52374_/C on [$tie getName], [um $tie_gap] um from [pin_name $tie_pin]"
puts $report [format "spare BUFx4: %s for _15703_, input %s um from _52373_/Y, load spread %s um" \
  [$buffer getName] [um [distance [$buffer findITerm A] [$detect findITerm Y]]] [um [load_spread $buffer]]]
set farthest 0
foreach register $registers d_net $data_nets {
  set spare [dict get $chosen $register]
  set gap [distance [$spare findITerm Y] [$register findITerm D]]
  set farthest [expr {max($farthest, $gap)}]
  puts $report "spare OR2x2: [$spare getName] for [plain [$register getName]]/D, output [um $gap] um from the pin,\
    input A [um [other_pin_gap $spare $register $d_net]] um from the nearest other pin of [plain [$d_net getName]]"
}
close $report
puts "eco2 netlist: _52374_/C on [$tie getName]; [$buffer getName] drives nine OR2x2, the farthest [um $farthest] um from its register; [llength $blocked] spares left out for pin access"
write_db $eco/eco2_1_netlist.odb
