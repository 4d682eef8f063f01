# Picture of the ECO's layout: its new cells, the sites of the cells it
# removed, the result unit and the rest of the block.
set eco $::env(ECO_DIR)
read_db $::env(START_ODB)
set start_block [ord::get_db_block]
set start_cells {}
foreach inst [$start_block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set db [odb::dbDatabase_create]
odb::read_db $db $eco/6_final.odb
set block [[$db getChip] getBlock]
set boxes [open $eco/eco1_layout.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMax] [$die yMax]"
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {![dict exists $start_cells $name]} {
    set kind added
  } elseif {[string match u_result.* [string map {\\ ""} $name]]} {
    set kind unit
  } else {
    set kind other
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {name box} $start_cells {
  if {![dict exists $present $name]} {
    puts $boxes "removed $box"
  }
}
close $boxes
puts [exec $::env(PYTHON_EXE) eco/eco1_image.py $eco/eco1_layout.boxes $eco/eco1_layout.png]
