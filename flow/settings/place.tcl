# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7

# GLOBAL PLACEMENT
set place_density 0.70

# TIMING REPAIR
set repair_vts {L SL}                    ;# flavours that repair may use
set setup_margin_ps 0

# LANE STRIPS
set lane_strips 0                        ;# region guides for the lanes in global placement
set lane_count 8
set lane_strip_west 12.0                 ;# from the core's west edge, um: the merge strip
set lane_strip_east 66.0                 ;# the sum tree, queue and heap lie east of it
set lane_strip_rounds 30                 ;# of lane membership spreading from the lane registers
