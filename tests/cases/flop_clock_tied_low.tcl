# A functional flop of the command unit has its clock pin moved onto a spare
# group's low tie net, as a spare flop's is, so it is unclocked
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set flop [$block findInst "u_cmd.word_valid_reg"]
set low [$block findNet spare_00_low]
if {$flop eq "NULL" || $low eq "NULL"} {
  error "flop_clock_tied_low: no u_cmd.word_valid_reg or spare_00_low in $::env(FAULT_IN)"
}
$low setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $low
puts "flop_clock_tied_low: [$flop getName] has CLK on spare_00_low"
write_db $::env(FAULT_OUT)
