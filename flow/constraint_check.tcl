# Spare flops have their clock pins tied low, so they are the only unclocked
# registers allowed: OpenSTA's check lists them, and sign-off passes a clock
# pin held by a tie. Returns the number of those.
proc check_unclocked {where} {
  with_output_to_variable unclocked {
    check_setup -verbose -no_clock
  }
  set block [ord::get_db_block]
  set spare_clocks 0
  foreach line [split $unclocked "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      continue
    }
    set tied 0
    if {[regexp {^(spare_(\d+)_flop_\d+)/CLK$} $line -> name group]} {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      set tied [expr {$net ne "NULL" && [$net getName] eq "spare_${group}_low"}]
    }
    if {!$tied} {
      puts $unclocked
      error "$where: unclocked register pin $line"
    }
    incr spare_clocks
  }
  return $spare_clocks
}

# Also stops on an endpoint without a constraint, a register with several
# clocks, an output without a delay, a loop or a generated clock without a
# source.
proc check_constraints {where} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_output_delay -loops -generated_clocks]} {
    error "$where: the constraints leave paths unchecked"
  }
  return [check_unclocked $where]
}
