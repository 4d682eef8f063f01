read_db $::env(MARKS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set marks [open $::env(MARKS_OUT) w]
# SPARES USED, OPEN LEGALITY, K REGISTERS
set used 0
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set mark 0
  if {[string match spare_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
          && ![string match spare_* [[$iterm getNet] getName]]} {
        set mark 1
      }
    }
    incr used $mark
  } elseif {$name eq "_52374_" || [regexp {^k\[\d\]_reg$} $name]} {
    set mark 1
    incr registers [string match k* $name]
  }
  if {$mark} {
    set box [$inst getBBox]
    puts $marks [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / $scale}] \
      [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  }
}
close $marks
puts "eco2_marks: $used spares used, $registers k registers"
if {$used != 10 || $registers != 9} {
  error "eco2_marks: $used spares used and $registers k registers found, 10 and 9 expected"
}
