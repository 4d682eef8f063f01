read_db $::env(CHECK_ODB)

# Taps, fill and decap have no signal pins and no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
