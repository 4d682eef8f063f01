# The first free spare NAND2 by name takes the old sixth burst bit on its A
# input, so the flop that the edit turns into beat[3] has a load that the
# edit does not know
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set flop [$block findInst {u_result.bursts_left\[5\]_reg}]
if {$flop eq "NULL"} {
  puts "eco3_high_bit_extra_load: no u_result.bursts_left\[5\]_reg in $::env(FAULT_IN)"
  exit 1
}
set net [[$flop findITerm QN] getNet]

set nands {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_nand_\d+$} [$inst getName] -> group] && [[[$inst findITerm A] getNet] getName] eq "${group}_high"} {
    lappend nands [$inst getName]
  }
}
if {[llength $nands] == 0} {
  puts "eco3_high_bit_extra_load: no free spare NAND2 in $::env(FAULT_IN)"
  exit 1
}
set nand [$block findInst [lindex [lsort $nands] 0]]
set pin [$nand findITerm A]
set tie [$pin getNet]

# dont_touch blocks any change of connection, so it is lifted for the join
foreach object [list $nand $tie $net] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $net
foreach object [list $nand $tie $net] {
  $object setDoNotTouch 1
}
puts "eco3_high_bit_extra_load: [$nand getName]/A now on [$net getName]"
write_db $::env(FAULT_OUT)
