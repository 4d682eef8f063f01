# The first input of the first spare NAND2 by name is taken off its tie net
# and left floating
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_nand_\d+$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  puts "spare_input_floating: no spare NAND2 in $::env(FAULT_IN)"
  exit 1
}

set gate [$block findInst [lindex [lsort $gates] 0]]
set pin [$gate findITerm A]
if {[$pin getNet] eq "NULL"} {
  puts "spare_input_floating: [$gate getName]/A already floats"
  exit 1
}
set net [$pin getNet]

# dont_touch blocks any change of connection (ODB-0370), so it is lifted
# for the cut and set again
$gate setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$gate setDoNotTouch 1
$net setDoNotTouch 1
puts "spare_input_floating: [$gate getName]/A taken off [$net getName]"
write_db $::env(FAULT_OUT)
