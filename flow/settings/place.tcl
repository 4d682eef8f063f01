# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7

# GLOBAL PLACEMENT
set place_density 0.70

# TIMING REPAIR
set repair_vts {L SL}                    ;# flavours that repair may use
set setup_margin_ps 0
