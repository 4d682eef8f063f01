# One flop is cut out of its chain and shifts its own output again
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
set before [[$flop findITerm SI] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $before
  }
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
puts "scan_flop_dropped: [$flop getName] left chain 3"
write_db $::env(FAULT_OUT)
