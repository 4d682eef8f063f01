# KIT VIEWS
set platform_dir $::env(PLATFORM_DIR)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212   ;# the kit's timing groups on output pins, harmless
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}

set cell_lefs {}
foreach vt {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty of one corner (SS, TT or FF) and one threshold flavour (L or SL)
proc cell_libs {corner vt} {
  set dir $::lib_dir
  return [list \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# Slow-corner views and the constraints of one mode. Every query in the
# constraints must match something, so a renamed port or cell stops the flow.
proc read_timing {mode {sdc flow/constraints/bse.sdc}} {
  foreach vt {L SL} {
    foreach lib [cell_libs SS $vt] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }

  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::unchecked_QUERY -quiet {*}$options $pattern]] == 0} {
            error "constraints: QUERY $pattern matches nothing"
          }
        }
      }
      set found [::unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $options} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set ::env(MODE) $mode
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }

  source $::platform_dir/setRC.tcl
}
