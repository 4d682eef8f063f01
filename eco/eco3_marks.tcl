read_db $::env(MARKS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# CELLS ON THE EDIT'S REPORT
# The spares used are on its "spare TYPE: CELL for ..." lines. The edited
# cells own the pins that a spare's output was moved to ("for CELL/PIN" or
# "to CELL/PIN 1.23 um, ..."), the pins tied off ("tie: CELL/PIN on NET") and
# the "edited:" line.
set spares {}
set edited {}
set handle [open $::env(MARKS_REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^spare \S+: (spare_\S+) for ([^ ,]+)(.*)$} $line -> spare target rest]} {
    dict set spares $spare 1
    set pins [list $target]
    if {[regexp {, output \S+ to (.*)$} $rest -> moved]} {
      foreach item [split [string map {", " \n} $moved] \n] {
        lappend pins [lindex [split $item " "] 0]
      }
    }
    foreach pin $pins {
      if {[regexp {^(.+)/[^/]+$} $pin -> cell]} {
        dict set edited $cell 1
      }
    }
  } elseif {[regexp {^tie: ([^ ]+)/[^/ ]+ on } $line -> cell]} {
    dict set edited $cell 1
  } elseif {[regexp {^edited: (.*)$} $line -> cells]} {
    foreach cell [split [string trim $cells] " "] {
      dict set edited $cell 1
    }
  }
}
close $handle
if {[dict size $spares] == 0} {
  error "eco3_marks: no spare used in $::env(MARKS_REPORT)"
}

# MARKS
# A listed spare must drive a net beyond its own group, or the edit is not
# in this database.
set marks [open $::env(MARKS_OUT) w]
foreach name [concat [dict keys $spares] [dict keys $edited]] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco3_marks: $name of $::env(MARKS_REPORT) is not in $::env(MARKS_ODB)"
  }
  if {[dict exists $spares $name]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {!$used} {
      error "eco3_marks: the listed spare $name drives no net of the design"
    }
  }
  set box [$inst getBBox]
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / $scale}] \
    [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $marks
puts "eco3_marks: [dict size $spares] spares used, [dict size $edited] edited cells"
