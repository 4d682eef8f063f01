# Boxes in um of the register-file bank clock gates: each gate that drives a
# bank macro's rclk or wclk
read_db $::env(MARKS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set marks [open $::env(MARKS_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "bank_gate_marks: [$inst getName]/$pin has no net"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
        set box [$gate getBBox]
        puts $marks [format "%s %.3f %.3f %.3f %.3f" [$gate getName] [expr {[$box xMin] / $scale}] \
          [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        incr count
      }
    }
  }
}
close $marks
puts "bank_gate_marks: $count gates"
if {$count != 16} {
  error "bank_gate_marks: $count bank clock drivers found, 16 expected"
}
