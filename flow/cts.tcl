source flow/platform.tcl
source flow/corners.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $cts_threads

read_db $build/3_place.odb
read_corners func
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $dont_use_cells
foreach vt {L SL} {
  if {$vt ni $repair_vts} {
    set_dont_use *_ASAP7_75t_$vt
  }
}
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers they talk to. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards. A register-file
# pin behind its own bank clock gate stays on the gate, and the gate's clock
# input is taken off in its place, so the gate later stands where the pin's
# buffer would.

# The clock gate that drives a pin's net and nothing else, or {}
proc own_gate {net} {
  set gate {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$gate eq "" || $sinks != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
    return {}
  }
  return $gate
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ([[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]])} {
      continue
    }
    set gate [own_gate $net]
    if {$gate ne "" && [string match $bank_macro_pattern [[$inst getMaster] getName]]} {
      set input [$gate findITerm CLK]
      lappend macro_clocks [list $iterm [$input getNet] $gate]
      $input disconnect
    } else {
      lappend macro_clocks [list $iterm $net {}]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# CLOCK TREE
# One tree from the clk pin; the clock gates are its inner sinks. Dummy loads
# are left out, since the builder takes them from the fast library, which has
# no physical cells of its own.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# TREE BUFFER SIZE
# The builder gives the root buffer's cell to the last level of each gated
# net's tree and to its balancing delay buffers. In r14, 560 such BUFx12
# drove clock pins only (a median of 10) and 108 were delay buffers, and the
# tree's 878 BUFx12 drew 6.41 mW at TT, while its own BUFx8 leaf buffers
# drive the same median load. (Its -tree_buf option left a trial tree on
# r14's placement the same to the picosecond.) Each root-cell buffer below
# the root that drives no other clock buffer, and each delay buffer, takes
# the leaf cell, which draws about two thirds of its energy an edge; the
# trim, balance and slew steps below read the tree as it then stands.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set clock_port_net [[$block findBTerm clk] getNet]
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $root_master} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [[$inst findITerm A] getNet] eq $clock_port_net} {
    continue
  }
  set drives_buffer 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer || [string match delaybuf_* [$inst getName]]} {
    $inst swapMaster $leaf_master
    incr resized
  }
}
puts "cts: $resized tree buffers took $clock_leaf_buffer"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean arrival, which is measured
# on the parasitics in place when the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
sta::worst_slack_cmd max

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a clock buffer of its own beside it, fed from a
# net of its own clock net's buffer tree. The search follows buffers only,
# since a net below another clock gate would gate the macro with that gate's
# enable. A bank clock gate takes the buffer's place and its tap leads by the
# gate's delay, so the bank pins arrive where the buffered pins did. Any
# other gate that drives the macro alone keeps it on its output and is sized
# up for the macro's pin load.
proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return {}
  }
  return [expr {1e12 * [dict get $times clk slow]}]
}

# Nets of the buffer tree below a net that lead to registers
proc register_nets {net} {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* $master]} {
      lappend found {*}[register_nets [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      incr registers
    }
  }
  if {$registers > 0 || [llength $found] > 0} {
    lappend found $net
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return {}
}

# Candidate net whose driver arrives closest to a time at SS
proc nearest_net {candidates time} {
  set chosen {}
  foreach net $candidates {
    set arrival [slow_arrival [driver_pin $net]]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival - $time)}]
    if {$chosen eq "" || $miss < $best} {
      set best $miss
      set chosen $net
    }
  }
  return $chosen
}

# TREE TRIM
# The tree builder balances every branch against its deepest one with chains
# of delay buffers (delaybuf_*), and on this design it overshoots. In r09,
# before gate skew, the latest registers (the command's slot term bounds and
# the lanes' idf, behind 286 ps of delay buffers) arrived at 509 ps at SS on
# placement parasitics, while the registers that no delay buffer precedes
# (the merge's P registers, below two gate tiers) arrived by 428 ps. Each
# chain of delay buffers gives back its last buffers while its latest
# register is later than those unbuffered registers and its earliest stays
# no earlier than the earliest register of the tree, so the tree gets no
# deeper and no wider. Chains are taken from the root down, and every
# decision is taken from one reading of the timing, counting what was
# removed above it.

# Register clock pins below a net, through clock buffers and clock gates
proc clock_registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set mterm [[$iterm getMTerm] getName]
    if {[string match BUF* $name] && $mterm eq "A"} {
      lappend pins {*}[clock_registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $name] && $mterm eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend pins {*}[clock_registers_below $gated]
      }
    } else {
      lappend pins "[$inst getName]/$mterm"
    }
  }
  return $pins
}

# The delay buffer that a delay buffer drives alone, or {}
proc next_delay_buffer {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return {}
  }
  set next [[lindex $sinks 0] getInst]
  if {[string match delaybuf_* [$next getName]] && [[[lindex $sinks 0] getMTerm] getName] eq "A"} {
    return $next
  }
  return {}
}

set delay_buffers {}
set followed {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend delay_buffers $inst
    set next [next_delay_buffer $inst]
    if {$next ne ""} {
      dict set followed [$next getName] 1
    }
  }
}
set chains {}
foreach inst $delay_buffers {
  if {[dict exists $followed [$inst getName]]} {
    continue
  }
  set chain [list $inst]
  while {[set next [next_delay_buffer [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  lappend chains [list [slow_arrival "[$inst getName]/A"] $chain]
}
set chains [lsort -real -index 0 $chains]

set arrivals [dict create]
foreach pin [clock_registers_below [[$block findBTerm clk] getNet]] {
  dict set arrivals $pin [slow_arrival $pin]
}
set buffered [dict create]
foreach entry $chains {
  foreach pin [clock_registers_below [[[lindex $entry 1 end] findITerm Y] getNet]] {
    dict set buffered $pin 1
  }
}
set trim_floor {}
set trim_target {}
dict for {pin time} $arrivals {
  if {$time eq ""} {
    continue
  }
  if {$trim_floor eq "" || $time < $trim_floor} {
    set trim_floor $time
  }
  if {![dict exists $buffered $pin] && ($trim_target eq "" || $time > $trim_target)} {
    set trim_target $time
  }
}
puts [format "cts: tree trim: %d chains of %d delay buffers; earliest register %.1f ps, latest unbuffered register %.1f ps at SS" \
  [llength $chains] [llength $delay_buffers] $trim_floor $trim_target]

set removed [dict create]
set trimmed 0
set trimmed_chains 0
foreach entry $chains {
  set chain [lindex $entry 1]
  set pins [clock_registers_below [[[lindex $chain end] findITerm Y] getNet]]
  set latest {}
  set earliest {}
  foreach pin $pins {
    set time [dict get $arrivals $pin]
    if {$time eq ""} {
      continue
    }
    if {[dict exists $removed $pin]} {
      set time [expr {$time - [dict get $removed $pin]}]
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  if {$latest eq ""} {
    continue
  }
  set total 0.0
  set drop {}
  foreach inst [lreverse $chain] {
    set delay [expr {[slow_arrival "[$inst getName]/Y"] - [slow_arrival "[$inst getName]/A"]}]
    if {$latest - $total <= $trim_target || $earliest - $total - $delay < $trim_floor} {
      break
    }
    set total [expr {$total + $delay}]
    lappend drop $inst
  }
  if {[llength $drop] == 0} {
    continue
  }
  foreach pin $pins {
    set before [expr {[dict exists $removed $pin] ? [dict get $removed $pin] : 0.0}]
    dict set removed $pin [expr {$before + $total}]
  }
  puts [format "cts: tree trim: %d of %d delay buffers from %s (%d registers, %.1f to %.1f ps), %.1f ps" \
    [llength $drop] [llength $chain] [[lindex $chain 0] getName] [llength $pins] $earliest $latest $total]
  foreach inst $drop {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr trimmed
  }
  incr trimmed_chains
}
estimate_parasitics -placement
read_constraints
sta::worst_slack_cmd max
set times {}
foreach pin [dict keys $arrivals] {
  set time [slow_arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
set times [lsort -real $times]
puts [format "cts: tree trim: %d delay buffers removed from %d chains; registers now %.1f to %.1f ps at SS" \
  $trimmed $trimmed_chains [lindex $times 0] [lindex $times end]]

set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_masters} {
    continue
  }
  set time [slow_arrival [sta::get_full_name $pin]]
  if {$time ne ""} {
    lappend register_times $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts [format "cts: registers' mean clock arrival %.1f ps at SS" $register_mean]

# Beside a macro pin, outside the macro's halo
proc beside_pin {iterm} {
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
    set x [expr {[$macro_box xMin] - 2000}]
  } else {
    set x [expr {[$macro_box xMax] + 1500}]
  }
  return [list $x [$pin_box yCenter]]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_buffers {}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root gate
  set macro [$iterm getInst]
  set candidates [register_nets $root]
  if {$gate ne ""} {
    if {[llength $candidates] == 0} {
      error "cts: [$gate getName] has no register net on [$root getName] to tap"
    }
    set chosen [nearest_net $candidates [expr {$register_mean - $bank_gate_lead_ps}]]
    # The tapped net feeds all 16 bank gates, so its driver takes the root
    # buffer's cell: in a trial with a BUFx8 there (r14's record), the bank
    # pins arrived 6.8 to 21.2 ps after the registers' mean
    foreach tap [$chosen getITerms] {
      set driver [$tap getInst]
      if {[$tap isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
          && [[$driver getMaster] getName] ne $bank_tap_buffer} {
        puts "cts: [$driver getName] on [$chosen getName] takes $bank_tap_buffer for the bank gates"
        $driver swapMaster [[ord::get_db] findMaster $bank_tap_buffer]
      }
    }
    $gate swapMaster $gate_master
    $gate setLocation {*}[beside_pin $iterm]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $chosen
    lappend macro_buffers [list $gate CLK $iterm]
    puts [format "cts: %s on %s, tapped at %.1f ps at SS" [$gate getName] [$chosen getName] [slow_arrival [driver_pin $chosen]]]
    continue
  }
  if {[llength $candidates] == 0} {
    $iterm connect $root
    set driver [lindex [split [driver_pin $root] /] 0]
    set gate [$block findInst $driver]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
    puts "cts: [$macro getName]/[[$iterm getMTerm] getName] stays on [$root getName]"
    continue
  }
  set chosen [nearest_net $candidates [expr {$register_mean - $macro_clock_lead_ps}]]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  $buffer setLocation {*}[beside_pin $iterm]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $buffer A $iterm]
  incr index
}
global_connect

# LEGALIZATION OF THE TREE
detailed_placement
estimate_parasitics -placement
read_constraints
corner_slacks "cts: tree built"

# MACRO CLOCK BALANCE
# A register-file read sits in a loop: the parent's compare drives the read
# address, and the read data feeds the child's compare. The read clock is
# moved later where the data paths have more slack than the address paths.
# The write clock only captures, so it is moved later until its inputs'
# setup slack reaches the margin. Hold repair, which comes later, may buffer
# the short paths into the write port by a set amount.
proc pin_slack {pattern limit} {
  set worst {}
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin $limit]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set delays {}
foreach entry $macro_buffers {
  lassign $entry buffer input iterm
  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set arrival [slow_arrival "$macro/$pin"]
  if {$pin eq "rclk"} {
    set into [pin_slack "$macro/raddr_in* $macro/ren_in" slack_max]
    set out [pin_slack "$macro/rdata_out*" slack_max]
    if {$into eq "" || $out eq ""} {
      continue
    }
    set shift [expr {0.5 * ($out - $into)}]
    puts [format "cts: %s/%s at %.1f ps, address slack %.1f ps, data slack %.1f ps" $macro $pin $arrival $into $out]
  } else {
    set setup [pin_slack "$macro/wdata_in* $macro/waddr_in* $macro/wen_in $macro/wmask_in*" slack_max]
    set hold [pin_slack "$macro/wdata_in* $macro/waddr_in* $macro/wen_in $macro/wmask_in*" slack_min]
    if {$setup eq "" || $hold eq ""} {
      continue
    }
    set shift [expr {min(max(0.0, $write_setup_margin_ps - $setup), max(0.0, $hold + $write_hold_repair_ps))}]
    puts [format "cts: %s/%s at %.1f ps, setup slack %.1f ps, hold slack %.1f ps at FF" $macro $pin $arrival $setup $hold]
  }
  set shift [expr {min($macro_clock_shift_limit_ps, $shift)}]
  if {$shift >= 0.5 * $write_delay_step_ps} {
    lappend delays [list $buffer $input [expr {int(round($shift / $write_delay_step_ps))}] $macro $pin $shift]
  }
}

# A later pin keeps its net and takes a chain of buffers ahead of its own, so
# the tree's nets carry no new load. No pin is moved earlier: a tap on a
# delay chain loads the chain with the wire to the macro, and every register
# below it then arrives later.
set delay_master [[ord::get_db] findMaster $write_delay_buffer]

# One delay buffer at a location, between a clock input and the net that fed it
proc delay_clock_input {input tag stage location} {
  global block delay_master
  set net [$input getNet]
  set cell [odb::dbInst_create $block $delay_master "clkdelay_${tag}_$stage"]
  set delayed [odb::dbNet_create $block "clknet_delay_${tag}_$stage"]
  $delayed setSigType CLOCK
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
}

set chains 0
foreach delay $delays {
  lassign $delay buffer input stages macro pin shift
  set location [$buffer getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    delay_clock_input [$buffer findITerm $input] "macro_$chains" $stage $location
  }
  puts [format "cts: %s/%s delayed %.1f ps by %d buffers" $macro $pin $shift $stages]
  incr chains
}
detailed_placement
estimate_parasitics -placement
read_constraints
corner_slacks "cts: macro clocks balanced"
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_masters} {
    puts [format "cts: %s at %.1f ps at SS, registers' mean %.1f ps" [sta::get_full_name $pin] [slow_arrival [sta::get_full_name $pin]] $register_mean]
  }
}

# CLOCK PIN SLEW
# Where a leaf net spreads its registers too far, its buffer is cloned on the
# same input beside it, and the registers are split by position between the
# two. Each buffer then drives half the load over half the span, and the
# depth of the tree stays as it is. A clone placed among its registers took
# the wire to them onto the net above and made them up to 40 ps later.
proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clones 0
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [sink_pins $net]
    if {[llength $sinks] < 4} {
      continue
    }
    set leaf 1
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $clock_pin_slew_target_ps} {
      lappend splits [list $net $driver $sinks $worst]
    }
  }
  if {[llength $splits] == 0} {
    break
  }
  foreach split $splits {
    lassign $split net driver sinks worst
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [pin_centre $iterm] $axis] $iterm}]]
    set half [expr {[llength $ordered] / 2}]
    set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$clones"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split$clones"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    # The clone stands beside the driver, so both halves keep the arrival
    # of the net above them
    set location [$driver getLocation]
    $clone setLocation [lindex $location 0] [lindex $location 1]
    $clone setPlacementStatus PLACED
    foreach item [lrange $ordered $half end] {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "cts: %s split, %d registers, slew %.1f ps at SS" [$net getName] [llength $sinks] $worst]
    incr clones
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  read_constraints
}
puts "cts: $clones clock buffers cloned for clock pin slew"
corner_slacks "cts: clock pin slew repaired"

# GATE SKEW
# The tree builder balances each gate's branch on its own, so a group of
# registers behind one clock gate can be clocked well before the registers
# that feed it. In r08 the merge's P registers (the bound sum's carry-save
# form) were clocked about 70 ps before the stream heads that launch into
# them and missed setup by 23 ps after repair, while the paths out of them had
# 102 ps to spare. A gate that drives only registers, whose registers miss
# setup on their inputs and have more slack on their outputs, takes a chain
# of delay buffers ahead of its clock input that moves its registers later by
# up to half the difference, within a limit. Every decision is taken from one
# reading of the timing, and hold is repaired afterwards as for every path.
proc gate_registers {net} {
  # Registers below a gate's output through clock buffers; {} if the branch
  # holds another gate or a macro
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match ICG* $name]} {
      return {}
    }
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* $name]} {
      set below [gate_registers [[$inst findITerm Y] getNet]]
      if {[llength $below] == 0} {
        return {}
      }
      lappend registers {*}$below
    } else {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

# Worst slack over a list of pin names, one query a name (a list of names
# with escaped brackets found no pin in one query)
proc names_slack {names limit} {
  set worst {}
  foreach name $names {
    set slack [pin_slack $name $limit]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# One round: every decision is taken from one reading of the timing. A gate
# whose registers' input slack is under the threshold moves them later by
# half the difference to their output slack, in whole delay buffers, until
# its chain reaches the limit.
set gate_stages [dict create]

# Port registers: those that an input port feeds or that feed an output port
# through logic, scan chain ends among them. Scan enable reaches every flop
# and the clock every register, and the scan inputs reach only scan pins,
# untimed in function mode, so all three are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# From the given nets through logic cells, forwards (to inputs) or backwards
# (to outputs), as far as registers
proc walk_to_registers {front forward} {
  set found [dict create]
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && $name ni [list clk $scan_enable_port] && ![string match scan_in* $name]} {
    lappend inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
set port_registers [dict merge [walk_to_registers $inputs 1] [walk_to_registers $outputs 0]]
puts "cts: [dict size $port_registers] port registers"

proc skew_gates {label threshold} {
  global block delay_master gate_stages gate_skew_limit_ps gate_skew_latest_ps write_delay_step_ps
  global port_registers register_mean gate_port_skew_ps gate_skew_spread_ps macro_masters
  set limit_stages [expr {int(floor($gate_skew_limit_ps / $write_delay_step_ps))}]
  sta::worst_slack_cmd max
  set earliest ""
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_masters} {
      continue
    }
    set time [slow_arrival [sta::get_full_name $pin]]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$earliest eq ""} {
    error "cts: $label: no register has a clock arrival"
  }
  set latest_allowed [expr {min($gate_skew_latest_ps, $earliest + $gate_skew_spread_ps)}]
  puts [format "cts: %s: earliest register %.1f ps at SS, no delayed register later than %.1f ps" $label $earliest $latest_allowed]
  set shifts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers [gate_registers $output]
    if {[llength $registers] == 0} {
      continue
    }
    set into [names_slack [lmap name $registers {string cat $name /D}] slack_max]
    set out [names_slack [lmap name $registers {string cat $name /QN}] slack_max]
    if {$into eq "" || $out eq "" || $into >= $threshold} {
      continue
    }
    set done [expr {[dict exists $gate_stages [$inst getName]] ? [dict get $gate_stages [$inst getName]] : 0}]
    set stages [expr {min($limit_stages - $done, int(floor(0.5 * ($out - $into) / $write_delay_step_ps)))}]
    # No register is delayed past the latest arrival that the plan's skew
    # and insertion budgets leave, counted from the earliest register too
    set latest 0.0
    foreach name $registers {
      set time [slow_arrival $name/CLK]
      if {$time eq ""} {
        error "cts: no clock arrival at $name/CLK"
      }
      set latest [expr {max($latest, $time)}]
    }
    set stages [expr {min($stages, int(floor(($latest_allowed - $latest) / $write_delay_step_ps)))}]
    # and no port register past the registers' mean by more than the port
    # skew budget leaves (a scan chain end in r11)
    foreach name $registers {
      if {[dict exists $port_registers $name]} {
        set time [slow_arrival $name/CLK]
        set stages [expr {min($stages, int(floor(($register_mean + $gate_port_skew_ps - $time) / $write_delay_step_ps)))}]
      }
    }
    if {$stages > 0} {
      lappend shifts [list $inst $stages $into $out [llength $registers]]
    }
  }
  foreach entry $shifts {
    lassign $entry gate stages into out count
    set input [$gate findITerm CLK]
    set location [$gate getLocation]
    set done [expr {[dict exists $gate_stages [$gate getName]] ? [dict get $gate_stages [$gate getName]] : 0}]
    for {set stage $done} {$stage < $done + $stages} {incr stage} {
      delay_clock_input $input [$gate getId] $stage $location
    }
    dict set gate_stages [$gate getName] [expr {$done + $stages}]
    puts [format "cts: %s %s (%d registers) delayed by %d more buffers, setup slack %.1f ps into its registers and %.1f ps out of them" \
      $label [$gate getName] $count $stages $into $out]
  }
  if {[llength $shifts] > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $label: [llength $shifts] clock gates delayed"
  return [llength $shifts]
}

skew_gates "gate skew" 0.0
read_constraints
corner_slacks "cts: gate skew"
report_clock_skew > $reports/cts_skew.txt
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/cts_tree_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/cts_tree_hold.txt
write_db $build/4_1_cts_tree.odb

# SETUP REPAIR AT SS
# Setup is repaired with scan enable held low, as in functional operation.
# Logic cells on paths within the margin first take the SLVT flavour, which
# has the same footprint, so repair starts from there. Flops, clock cells and
# ties keep their flavour. Buffer removal is left out: its slew estimate on
# this design took minutes a move.
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set swapped [swap_to_slvt $slvt_slack_ps]
puts "cts: $swapped logic cells within $slvt_slack_ps ps of setup took the SLVT flavour"
estimate_parasitics -placement
corner_slacks "cts: SLVT on near-critical paths"
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns $repair_tns_percent -max_iterations $repair_iterations -skip_buffer_removal -verbose
detailed_placement
estimate_parasitics -placement
corner_slacks "cts: setup repaired"

# A second round of gate skew on the repaired timing, where SLVT and repair
# have shown which groups still miss, with the tree stage's setup margin as
# the threshold; repair then runs again on what moved.
if {[skew_gates "gate skew after repair" $cts_setup_margin_ps] > 0} {
  read_constraints
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns $repair_tns_percent -max_iterations $repair_iterations -skip_buffer_removal -verbose
  detailed_placement
  estimate_parasitics -placement
  corner_slacks "cts: setup repaired after the second gate skew"
}

# CHAIN HEADS
# A scan input reaches the first flop of its chain through one port buffer
# and a wire, and sign-off reads its hold against the reference pin's early
# arrival with no pessimism removed. In r07 the only path of that kind that
# repair had passed on the wire's estimated delay (+19.8 ps at SS on placement
# parasitics) missed hold by 7.9 ps on extracted ones, where the wire was
# 30 ps faster. Each chain head takes a delay cell in front of its SI pin, so
# that no scan input counts on its wire for hold. On r07's tree database the
# cell left the patched heads 58 ps or more of setup at SS on this session's
# budget of half the period; sign-off's shift mode gives scan inputs 40%.
# The exact budgets leave scan enable free, so that SI pins are endpoints.
read_exact_constraints
unset_dont_use $hold_cells
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  # Follow the port's net through its port buffer to the SI pins it feeds
  set nets [list [$bterm getNet]]
  set si_pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend si_pins "[[$iterm getInst] getName]/SI"
      } elseif {[$iterm isInputSignal] && [string match BUF* $master_name]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  foreach pin_name $si_pins {
    set pin [get_pins $pin_name]
    insert_buffer -buffer_cell $chain_head_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin_name \
      -buffer_name "chain_head_hold_$heads" -net_name "chain_head_hold_net_$heads"
    incr heads
  }
}
puts "cts: $heads chain heads took a delay cell in front of SI"

# HOLD REPAIR AT FF
# Hold is repaired here, on placement parasitics, with scan enable free so
# that the chains' QN to SI paths are repaired too. On global-route
# parasitics every inserted buffer reroutes its nets, which made the same
# repair run for tens of minutes. The kit's delay cells, freed above, serve it.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose

# HOLD LEFTOVERS
# repair_timing can stop improving a few endpoints while it goes on with the
# rest (scan inputs behind the split control leaves in the trials; with the
# trimmed tree, scan inputs into the merge's P registers, whose gate is
# delayed, stopped at 9.9 ps). Each endpoint left under the hold margin, where
# setup allows, takes a delay cell in front of its pin, so that the margin
# that covers the drift to extracted parasitics holds for every endpoint.
# Paths from input ports share no clock path with the budgets' reference pin,
# so the derate takes more of their hold on the way to sign-off: in r13,
# rst_n into heap_rst_reg went from +18.5 ps here to +0.4 ps at FF. They are
# held to a margin of their own.
proc hold_leftovers {} {
  global hold_patch_rounds hold_margin_ps port_hold_margin_ps hold_patch_setup_ps hold_patch_cell hold_patched
  set count 0
  for {set round 1} {$round <= $hold_patch_rounds} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
      lappend misses [get_full_name [$path_end pin]]
    }
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_hold_margin_ps] {
      lappend misses [get_full_name [$path_end pin]]
    }
    set misses [lsort -unique $misses]
    set inserted 0
    foreach pin_name $misses {
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $hold_patch_setup_ps} {
        continue
      }
      insert_buffer -buffer_cell $hold_patch_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin_name \
        -buffer_name "hold_patch_$hold_patched" -net_name "hold_patch_net_$hold_patched"
      incr hold_patched
      incr inserted
      incr count
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $count
}
set hold_patched 0
puts "cts: [hold_leftovers] delay cells in front of endpoints that repair left under the hold margin"

set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# GATE SKEW AFTER HOLD REPAIR
# Hold repair slows long paths too where it puts its delay cells at an
# endpoint. In r14 it took 27.7 ps of setup, and the merge's P registers,
# which the second round had passed at about +20 ps, ended the stage at
# +8.2 ps and sign-off at -11.3 ps (p_len), with 120 ps to spare on the paths
# out of them. A third round on the legalized result, with the global route
# stage's setup margin as its threshold, delays such gates, and hold is
# repaired again on what moved. (Read before legalization and against the
# tree stage's margin of 10 ps, in run r15, stopped at global route, the
# round passed the P gate by.) The exact budgets stay, as the session's last
# reading; scan enable is held low for the reading, as in the second round,
# and freed again for hold repair.
set_case_analysis 0 [get_ports scan_en]
set moved [skew_gates "gate skew after hold repair" $late_gate_skew_threshold_ps]
unset_case_analysis [get_ports scan_en]
if {$moved > 0} {
  corner_slacks "cts: gate skew after hold repair"
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose
  puts "cts: [hold_leftovers] delay cells in front of endpoints left under the hold margin after the third round"
  set_dont_use $hold_cells
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
corner_slacks "cts: final"

# REPORTS
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/cts_hold.txt
report_clock_skew >> $reports/cts_skew.txt

write_db $build/4_cts.odb
