# THREADS
set route_threads 8                      ;# fixed, so that routing repeats exactly

# LOAD SPLITTING
set split_max_loads 48                   ;# r12: a 63-load buffer net over the slew limit after extraction

# GLOBAL ROUTING
set routing_layer_adjustment 0.25
set route_setup_margin_ps 15               ;# r13 lost 8.2 ps from here to the routed database; the hand-off margin is 5 ps
set route_slew_margin_pct 15             ;# r11: up to 15% over the limit at FF after extraction
set route_hold_margin_ps 10             ;# extraction took 9 ps more in r05
set route_hold_buffer_percent 1
set route_repair_iterations 100          ;# a move takes about 6 s here, so the stage stays near ten minutes

# DETAILED ROUTING
set droute_end_iteration 64

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO ON THE ROUTED DATABASE
set eco_hold_margin_ps 8                 ;# on extracted parasitics; the hand-off margin is 5 ps
