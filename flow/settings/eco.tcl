# PATCH
set eco_patch 0                          ;# its reroute ran over the whole block in r07 and was not finished
set eco_hold_cell HB4xp67_ASAP7_75t_L
set eco_hold_patch_setup_ps 100          ;# setup slack a patched pin must have

# FLAVOUR SWAPS
set eco_setup_margin_ps 10                ;# the hand-off margin is 5 ps at sign-off
set eco_setup_paths_per_endpoint 20
set eco_hold_swap_setup_ps 40            ;# setup slack a hold swap must leave
