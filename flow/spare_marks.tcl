# Boxes in um of the spare groups: each group spare_NN over the extent of
# its cells
read_db $::env(MARKS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_[a-z]+_\d+$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set marks [open $::env(MARKS_OUT) w]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] x0 y0 x1 y1
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $group [expr {$x0 / $scale}] [expr {$y0 / $scale}] \
    [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
}
close $marks
puts "spare_marks: [dict size $groups] groups"
if {[dict size $groups] == 0} {
  error "spare_marks: no spare group in $::env(MARKS_ODB)"
}
