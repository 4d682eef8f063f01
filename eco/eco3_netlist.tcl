source flow/platform.tcl
set eco $::env(ECO_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $eco/reports/netlist.txt w]

set label eco3
source eco/eco_netlist_procs.tcl

proc find_pin {name} {
  expect {[regexp {^(.*)/([A-Za-z0-9_]+)$} $name -> inst_name pin]} "pin name $name not understood"
  set iterm [[find_inst $inst_name] findITerm $pin]
  expect {$iterm ne "NULL"} "$inst_name has no pin $pin"
  return $iterm
}

proc pin_net {name} {
  set net [[find_pin $name] getNet]
  expect {$net ne "NULL"} "$name is not connected"
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [cell $inst]]
}

# Every net that a driver reaches through buffers, the driver's own first,
# short of the buffers whose inputs the edit moves
set moving {}
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && $iterm ni $::moving} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# The loads beyond the buffers of a driver's tree
proc tree_loads {net} {
  set found {}
  foreach tree_net [buffer_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend found [pin_name $iterm]
      }
    }
  }
  return [lsort $found]
}

# EXPECTED STRUCTURE
# The edit is written against release 1.4's netlist, so the stage stops on
# any difference from the gates and connections that it rests on.
proc expect_cell {name pattern} {
  set inst [find_inst $name]
  expect {[regexp "^$pattern" [cell $inst]]} "$name is a [cell $inst], not a $pattern"
  return $inst
}

proc expect_source {pin source} {
  set found [source_of [pin_net $pin]]
  expect {$found ne "NULL" && [pin_name $found] eq $source} \
    "$pin is driven by [expr {$found eq "NULL" ? "nothing" : [pin_name $found]}], not $source"
}

foreach name {
  u_result.beat[0]_reg u_result.beat[1]_reg u_result.beat[2]_reg u_result.packing_done_reg res_last_reg
  u_cmd.word_valid_reg u_cmd.half_reg table_write_reg cmd_rst_reg drain_start_reg result_rst_reg
} {
  expect_cell $name SDFH
}
for {set bit 0} {$bit < 6} {incr bit} {
  expect_cell "u_result.bursts_left\[$bit\]_reg" SDFH
}

# Beat count and its wrap
set structure {
  _67990_ OR3x  {A u_result.beat[0]_reg/QN B u_result.beat[1]_reg/QN}
  _68412_ OA21x {A1 u_result.beat[2]_reg/QN A2 _67990_/Y B drain_start_reg/QN}
  _81342_ NAND2x {A u_result.beat[2]_reg/QN B _67990_/Y}
  _81343_ AND3x {B _68412_/Y C _81342_/Y}
  _81489_ OR4x  {A u_result.beat[2]_reg/QN B u_result.beat[0]_reg/QN C u_result.beat[1]_reg/QN}
  _79470_ OR3x  {A u_result.beat[2]_reg/QN C _67990_/Y}
  _79471_ AOI21x {A2 _79470_/Y}
  _66944_ AND2x {A drain_start_reg/QN B result_rst_reg/QN}
  _68422_ NOR2x {A drain_start_reg/QN}
  _68451_ AO32x {A1 drain_start_reg/QN B1 _68422_/Y B2 _68450_/Y}
  _68446_ AO221x {A1 _68422_/Y A2 _68444_/Y B2 drain_start_reg/QN}
  _68436_ OR3x  {A drain_start_reg/QN C _68435_/Y}
  _68430_ AOI211x {A1 _68417_/Y A2 _68429_/Y C drain_start_reg/QN}
  _68426_ AO221x {A1 _68419_/Y A2 _68422_/Y B2 drain_start_reg/QN}
  _71404_ OR2x  {}
  _48077_ INVx  {A u_result.bursts_left[5]_reg/QN}
  _68423_ AO21x {A2 u_result.bursts_left[5]_reg/QN}
  _68424_ OR3x  {B u_result.bursts_left[5]_reg/QN}
  _67041_ AND2x {A cmd_rst_reg/QN}
  _81512_ AND3x {A u_cmd.half_reg/QN}
  _81513_ AND2x {A cmd_rst_reg/QN B _81512_/Y}
  _81519_ OA21x {A2 _81512_/Y}
  _80782_ AOI21x {A1 table_write_reg/QN}
}
foreach {name pattern pins} $structure {
  expect_cell $name $pattern
  foreach {pin source} $pins {
    expect_source $name/$pin $source
  }
}
expect_source u_result.beat[2]_reg/D _81343_/Y
expect_source u_result.packing_done_reg/D _79471_/Y
expect_source table_write_reg/D _67041_/Y
expect_source u_cmd.half_reg/D _81513_/Y
expect_source u_cmd.word_valid_reg/D _81519_/Y
expect_source u_ltable.u_ram.u_ram/ce_in _80782_/Y
set burst_drivers {_68453_ _68448_ _68442_ _68434_ _68428_ _81209_}
for {set bit 0} {$bit < 6} {incr bit} {
  expect_source "u_result.bursts_left\[$bit\]_reg/D" [lindex $burst_drivers $bit]/Y
}

# The flop that held the sixth burst bit carries the fourth beat bit. Its
# only loads are the three gates tied below and the next flop of its chain.
set high_bit_loads [tree_loads [pin_net u_result.bursts_left\[5\]_reg/QN]]
set functional {}
foreach pin $high_bit_loads {
  if {![string match */SI $pin]} {
    lappend functional $pin
  }
}
expect {$functional eq {_48077_/A _68423_/A2 _68424_/B}} \
  "u_result.bursts_left\[5\]_reg/QN reaches [join $functional {, }], not _48077_/A, _68423_/A2 and _68424_/B"
expect {[llength $high_bit_loads] == 4} "u_result.bursts_left\[5\]_reg/QN reaches [llength $high_bit_loads] pins, not three gates and one scan input"
puts $report "structure: beat\[2:0\] wrap through _67990_, _68412_, _79470_ and _81489_; bursts_left\[5\]_reg/QN on _48077_/A, _68423_/A2, _68424_/B and one scan input"

# SIGNALS
# A signal is taken from the net of one of its existing pins. Where a
# driver reaches its loads through buffers, a new load joins the net of that
# tree nearest to it.
set signals [dict create \
  beat2_n u_result.beat[2]_reg/QN \
  beat10_load_n _67990_/Y \
  beat3_n u_result.bursts_left[5]_reg/QN \
  drain_start_n drain_start_reg/QN \
  clear_n _66944_/Y \
  cmd_rst_n cmd_rst_reg/QN \
  word_held _81512_/Y \
  word_valid_next u_cmd.word_valid_reg/D \
  access_enable u_ltable.u_ram.u_ram/ce_in \
  last_entry4 _68444_/Y \
  last_entry5_n _68435_/Y \
  last_entry6_n_a _68417_/Y \
  last_entry6_n_b _68429_/Y \
  last_entry7 _68419_/Y \
  last_entry8 _71404_/Y \
]
set signal_nets {}
dict for {signal pin} $signals {
  set iterm [find_pin $pin]
  if {[$iterm isOutputSignal]} {
    dict set signal_nets $signal [$iterm getNet]
  } else {
    dict set signal_nets $signal [[source_of [$iterm getNet]] getNet]
  }
}
# table_write itself, past the inverter on the flop's QN
set table_write_inverter [find_inst _48093_]
expect {[regexp {^INVx} [cell $table_write_inverter]]} "_48093_ is a [cell $table_write_inverter], not the inverter of table_write_reg/QN"
expect_source _48093_/A table_write_reg/QN
dict set signal_nets table_write [[$table_write_inverter findITerm Y] getNet]

# FUNCTIONS
# Each row is one spare: name, masters it may be, its inputs by signal, its
# output net, and the pins that move onto that net.
set functions {
  wrap_n        {OR2x2}  {A beat2_n B beat10_load_n}           eco3_wrap_n        {}
  beat3_toggle  {XOR2xp5} {A wrap_n B beat3_n}                 eco3_beat3_toggle  {}
  beat3_next    {AND2x2} {A beat3_toggle B clear_n}             eco3_beat3_next    {u_result.bursts_left[5]_reg/D}
  beat2_hold    {AND2x2} {A wrap_n B drain_start_n}             eco3_beat2_hold    {_81343_/B}
  beat_high_n   {OR2x2}  {A beat2_n B beat3_n}                  eco3_beat_high_n   {_81489_/A _79470_/A _68412_/A1}
  word_kept     {OR2x2}  {A word_valid_next B word_held}        eco3_word_kept     {}
  word_next     {AND2x2} {A word_kept B cmd_rst_n}              eco3_word_valid_next {u_cmd.word_valid_reg/D}
  chip_enable   {OR2x2}  {A table_write B access_enable}        eco3_chip_enable   {u_ltable.u_ram.u_ram/ce_in}
  last_entry5   {INVx2}  {A last_entry5_n}                      eco3_last_entry5   {_68446_/A2}
  last_entry6_n {AND2x2} {A last_entry6_n_a B last_entry6_n_b}  eco3_last_entry6_n {_68436_/C}
  last_entry7_n {INVx2}  {A last_entry7}                        eco3_last_entry7_n {_68430_/A1}
}
set swapped_inputs {A1 B1 A2 A2 B1 A1 B2 B2}

# BURST LOAD
# Each bit's load value enters its D logic at one gate input that matters
# only under drain_start, so the load moves down one bit there, away from
# the late beat wrap: last_entry[i+4] in place of last_entry[i+3]. Bit 0 and
# bit 4 take nets that synthesis already forms, and bit 3's AOI211 takes
# ~last_entry[7] on one input with the other tied high.
set rewires {_68451_/B2 last_entry4 _68426_/A1 last_entry8}

# Pins whose gate takes a constant: the old sixth burst bit reads 0, and
# table_write_reg takes table_entry whatever the reset
set ties {_48077_/A high _68423_/A2 high _68424_/B high _67041_/A high _68430_/A2 high}

# MOVED PINS
# A pin behind buffers of its own (a hold buffer before a D pin) is moved
# at the first of them, so that the delay that hold repair gave the path
# stays in it.
set move_pin {}
foreach {function masters inputs output moved} $functions {
  foreach pin $moved {
    set iterm [find_pin $pin]
    while {1} {
      set net [$iterm getNet]
      set source [driver $net]
      if {$source eq "NULL" || ![is_buffer [$source getInst]] || [llength [$net getITerms]] != 2} {
        break
      }
      set iterm [[$source getInst] findITerm A]
    }
    dict set move_pin $pin $iterm
    lappend moving $iterm
  }
}

# FREE SPARES
# A spare is left out where the access check found a pin without room.
set blocked [split [string trim [read [open $eco/reports/spare_blocked.txt]]] \n]
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_[a-z]+_\d+$} $name -> group] || $name in $blocked} {
    continue
  }
  if {[spare_free $inst $group]} {
    dict lappend free [cell $inst] $inst
  }
}

# SPARE CHOICE
# A spare's cost is the sum of the distances from its pins to the fixed pins
# that it will share a net with (the nearest pin of each input signal's nets,
# and the pins moved onto its output), and to the spares already chosen for
# the functions that it feeds or is fed by. The cheapest pair is taken first.
proc nearest_pin_gap {iterm net} {
  set best {}
  foreach tree_net [buffer_tree $net] {
    foreach other [$tree_net getITerms] {
      set gap [distance $iterm $other]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
  }
  return $best
}

proc spare_pin {spare pin} {
  if {[regexp {^OAI22} [cell $spare]] && $pin ne "Y"} {
    set pin [dict get $::swapped_inputs $pin]
  }
  return [$spare findITerm $pin]
}

set links {}
set candidates {}
set fixed_cost {}
foreach {function masters inputs output moved} $functions {
  foreach {pin signal} $inputs {
    if {![dict exists $signal_nets $signal]} {
      dict lappend links $function [list $pin $signal Y]
      dict lappend links $signal [list Y $function $pin]
    }
  }
  set found {}
  foreach master $masters {
    if {[dict exists $free $master]} {
      lappend found {*}[dict get $free $master]
    }
  }
  expect {[llength $found] > 0} "no free spare [join $masters { or }] for $function"
  dict set candidates $function $found
  foreach spare $found {
    set cost 0
    foreach {pin signal} $inputs {
      if {[dict exists $signal_nets $signal]} {
        incr cost [nearest_pin_gap [spare_pin $spare $pin] [dict get $signal_nets $signal]]
      }
    }
    foreach pin $moved {
      incr cost [distance [$spare findITerm Y] [dict get $move_pin $pin]]
    }
    dict set fixed_cost $function $spare $cost
  }
}

set chosen {}
set taken {}
while {[dict size $chosen] < [dict size $candidates]} {
  set best {}
  dict for {function found} $candidates {
    if {[dict exists $chosen $function]} {
      continue
    }
    foreach spare $found {
      if {$spare in $taken} {
        continue
      }
      set cost [dict get $fixed_cost $function $spare]
      if {[dict exists $links $function]} {
        foreach link [dict get $links $function] {
          lassign $link pin partner partner_pin
          if {[dict exists $chosen $partner]} {
            incr cost [distance [spare_pin $spare $pin] [spare_pin [dict get $chosen $partner] $partner_pin]]
          }
        }
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $function $spare]
      }
    }
  }
  expect {$best ne ""} "no free spare left for [expr {[llength $functions] / 5 - [dict size $chosen]}] functions"
  dict set chosen [lindex $best 1] [lindex $best 2]
  lappend taken [lindex $best 2]
}

# TIE NETS
# The nearest high net of a group, away from the spares used
set tie_choice {}
foreach {pin role} $ties {
  set iterm [find_pin $pin]
  set best {}
  foreach net [$block getNets] {
    if {![regexp "^spare_\\d+_$role\$" [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] in $taken} {
        continue
      }
      set gap [distance $iterm $other]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap [pin_name $other]]
      }
    }
  }
  expect {$best ne ""} "no spare group's $role net to tie $pin to"
  dict set tie_choice $pin $best
}

# EDIT
# dont_touch also stops a change of connections, so it is lifted on the
# spares used and their nets for the edit, and set again after it.
set touched_nets {}
foreach spare $taken {
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
dict for {pin choice} $tie_choice {
  set net [lindex $choice 0]
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach object [concat $taken $touched_nets] {
  $object setDoNotTouch 0
}
foreach spare $taken {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# The net of a signal's buffer tree nearest to a pin
proc nearest_tree_net {iterm net} {
  set best {}
  foreach tree_net [buffer_tree $net] {
    foreach other [$tree_net getITerms] {
      set gap [distance $iterm $other]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $tree_net $gap]
      }
    }
  }
  return [lindex $best 0]
}

set changed {}
proc note_changed {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed} {
    lappend ::changed [$net getName]
  }
}

dict for {pin choice} $tie_choice {
  set iterm [find_pin $pin]
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $choice 0]
}

set rewired {}
foreach {pin signal} $rewires {
  set iterm [find_pin $pin]
  set old [$iterm getNet]
  set target [nearest_tree_net $iterm [dict get $signal_nets $signal]]
  note_changed $old
  note_changed $target
  $iterm disconnect
  $iterm connect $target
  lappend rewired [list $pin [$old getName] [$target getName] $signal]
}

# Outputs first, so that a signal that another spare makes has its net
foreach {function masters inputs output moved} $functions {
  set spare [dict get $chosen $function]
  set net [odb::dbNet_create $block $output]
  [$spare findITerm Y] connect $net
  dict set signal_nets $function $net
}
foreach {function masters inputs output moved} $functions {
  set spare [dict get $chosen $function]
  foreach {pin signal} $inputs {
    set iterm [spare_pin $spare $pin]
    set target [dict get $signal_nets $signal]
    if {[string match eco3_* [$target getName]]} {
      $iterm connect $target
      continue
    }
    set tree_net [nearest_tree_net $iterm $target]
    note_changed $tree_net
    $iterm connect $tree_net
  }
  foreach pin $moved {
    set iterm [dict get $move_pin $pin]
    note_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_nets $function]
  }
}
foreach object [concat $taken $touched_nets] {
  $object setDoNotTouch 1
}

# REPORT
set listing [open $eco/reports/netlist_nets.txt w]
set loadless {}
foreach name [lsort -unique [concat $changed [lmap net $touched_nets {$net getName}]]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $listing "loadless [plain $name]"
    lappend loadless "[plain $name] ([pin_name [driver $net]])"
  } else {
    puts $listing "changed [plain $name]"
  }
}
foreach {function masters inputs output moved} $functions {
  puts $listing "new $output"
}
close $listing
foreach {function masters inputs output moved} $functions {
  set spare [dict get $chosen $function]
  set pins {}
  foreach pin $moved {
    set iterm [dict get $move_pin $pin]
    set through [expr {[pin_name $iterm] eq $pin ? "" : " through [pin_name $iterm]"}]
    lappend pins "$pin$through [um [distance [$spare findITerm Y] $iterm]] um"
  }
  puts $report "spare [cell $spare]: [$spare getName] for $function, output $output[expr {[llength $pins] ? " to [join $pins {, }]" : ""}]"
}
# A gate whose output the tie makes constant has no path through it
proc constant_when_tied {inst role} {
  set function [cell $inst]
  if {[regexp {^(INV|BUF|HB)} $function]} {
    return 1
  }
  if {$role eq "high"} {
    return [regexp {^N?OR\d} $function]
  }
  return [regexp {^N?AND\d} $function]
}

set edited {}
set through {}
dict for {pin choice} $tie_choice {
  lassign $choice net gap nearest
  puts $report "tie: $pin on [$net getName], [um $gap] um from $nearest"
  set name [lindex [split $pin /] 0]
  lappend edited $name
  if {![constant_when_tied [find_inst $name] [dict get $ties $pin]]} {
    lappend through $name
  }
}
foreach row $rewired {
  lassign $row pin old new signal
  puts $report "rewire: $pin from [plain $old] to [plain $new] ($signal)"
  lappend edited [lindex [split $pin /] 0]
  lappend through [lindex [split $pin /] 0]
}
puts $report "edited: [join [lsort -unique $edited] { }]"
puts $report "through: [join [lsort -unique $through] { }]"
puts $report "loadless: [join $loadless {, }]"
close $report
set farthest 0
foreach {function masters inputs output moved} $functions {
  foreach pin $moved {
    set farthest [expr {max($farthest, [distance [[dict get $chosen $function] findITerm Y] [dict get $move_pin $pin]])}]
  }
}
puts "eco3 netlist: [llength $taken] spares and [dict size $tie_choice] tied pins, [llength $changed] nets changed, the farthest moved pin [um $farthest] um from its spare; [llength $blocked] spares left out for pin access"
write_db $eco/eco3_1_netlist.odb
