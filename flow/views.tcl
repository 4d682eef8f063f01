source flow/platform.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

read_db $build/6_final.odb

# ONE CORNER PER SESSION
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too, which would hide hold at the chip.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
  foreach lib [cell_libs $kit_corner $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# PARASITICS
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/bse_$corner.spef
read_spef $views/bse_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::views_without_drivers 1
set ::env(MODE) func
read_sdc flow/constraints/bse.sdc

# VIEWS
write_timing_model -library_name bse_$corner $views/bse_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bse.lef
  write_sdc -no_timestamp $views/bse_func.sdc
}
puts "views: $corner written to $views"
