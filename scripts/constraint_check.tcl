source flow/platform.tcl
source flow/constraint_check.tcl

read_db $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
read_timing $mode

# The check stops with an error on the first miss
if {[catch {check_unclocked constraints} spare_clocks]} {
  puts "constraints_$mode FAIL ($spare_clocks)"
  exit 1
}
set spare_flops [llength [get_cells -quiet spare_*_flop_*]]
set verdict [expr {$spare_clocks == $spare_flops ? "PASS" : "FAIL"}]
puts "constraints_$mode unclocked $spare_clocks spare flops $spare_flops $verdict"
exit [expr {$verdict ne "PASS"}]
