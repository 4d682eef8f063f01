# The read clock pin of the first bank by name is moved ahead of its gate, onto
# the net that clocks the gate
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] == 0} {
  puts "bank_read_gate_bypassed: no bank macro in $::env(FAULT_IN)"
  exit 1
}

set bank [$block findInst [lindex [lsort $banks] 0]]
set pin [$bank findITerm rclk]
set gate_net [$pin getNet]
set gate none
if {$gate_net ne "NULL"} {
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
}
if {$gate eq "none"} {
  puts "bank_read_gate_bypassed: [$bank getName]/rclk is not driven by a clock gate"
  exit 1
}

set clock [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $clock
puts "bank_read_gate_bypassed: [$bank getName]/rclk moved from [$gate getName] onto net [$clock getName]"
write_db $::env(FAULT_OUT)
