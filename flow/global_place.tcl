source flow/platform.tcl
source flow/settings/synth.tcl
source flow/settings/place.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/2_3_pdn.odb
read_timing func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CONSTRAINT CHECK
# An endpoint without a constraint, an unclocked register or a loop stops the flow.
if {![check_setup -verbose]} {
  error "global_place: the constraints leave paths unchecked"
}

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
foreach vt {L SL} {
  if {$vt ni $repair_vts} {
    set_dont_use *_ASAP7_75t_$vt
  }
}
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# A stitching script named in SCAN_STITCH_TCL orders each chain by the placed
# flop locations; without one the flops keep their own output on SI.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
