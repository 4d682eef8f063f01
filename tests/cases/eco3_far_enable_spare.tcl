# The OR2x2 of the RAM's new chip enable is swapped for the free spare OR2x2
# farthest from the RAM's ce_in pin, as a spare choice without a distance
# would take it
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set net [$block findNet eco3_chip_enable]
if {$net eq "NULL"} {
  puts "eco3_far_enable_spare: no net eco3_chip_enable in $::env(FAULT_IN)"
  exit 1
}
set used NULL
set ce NULL
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set used [$iterm getInst]
  } else {
    set ce $iterm
  }
}
if {$used eq "NULL" || ![regexp {^spare_\d+_or_\d+$} [$used getName]] || $ce eq "NULL"} {
  puts "eco3_far_enable_spare: eco3_chip_enable is not a spare OR2x2 driving one pin"
  exit 1
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [centre $ce] cx cy
set far NULL
set far_gap -1
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_or_\d+$} [$inst getName] -> group] || [[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  if {[[[$inst findITerm A] getNet] getName] ne "${group}_low"} {
    continue
  }
  lassign [centre [$inst findITerm Y]] x y
  set gap [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$gap > $far_gap} {
    set far $inst
    set far_gap $gap
  }
}
if {$far eq "NULL"} {
  puts "eco3_far_enable_spare: no free spare OR2x2 in $::env(FAULT_IN)"
  exit 1
}

set input_a [[$used findITerm A] getNet]
set input_b [[$used findITerm B] getNet]
set far_low [[$far findITerm A] getNet]
regexp {^(spare_\d+)_} [$used getName] -> used_group
set used_low [$block findNet ${used_group}_low]

# dont_touch blocks any change of connection, so it is lifted for the swap
set objects [list $used $far $net $input_a $input_b $far_low $used_low]
foreach object $objects {
  $object setDoNotTouch 0
}
foreach pin {A B Y} {
  [$used findITerm $pin] disconnect
  [$far findITerm $pin] disconnect
}
[$far findITerm A] connect $input_a
[$far findITerm B] connect $input_b
[$far findITerm Y] connect $net
[$used findITerm A] connect $used_low
[$used findITerm B] connect $used_low
foreach object $objects {
  $object setDoNotTouch 1
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco3_far_enable_spare: eco3_chip_enable now from %s, %.1f um from ce_in, in place of %s" \
  [$far getName] [expr {$far_gap / double($dbu)}] [$used getName]]
write_db $::env(FAULT_OUT)
