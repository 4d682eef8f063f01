set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set block [ord::get_db_block]

# The OpenROAD GUI needs a display, so the placed boxes are listed here and
# KLayout draws them.
set boxes [open $build/3_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  }
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
puts [exec $::env(PYTHON_EXE) flow/layout_image.py $build/3_place.boxes $build/place.png]
