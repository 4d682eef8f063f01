# Every flop behind a clock gate is moved to the gate's own clock input
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
      incr moved
    }
  }
}
puts "clock_gates_bypassed: $moved clock pins moved ahead of their gates"
write_db $::env(FAULT_OUT)
