# SYNTHESIS
set clock_period_ps 937.5
set synth_vts {L}                        ;# the first flavour gives flops and clock buffers
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}

# SCAN
set scan_enable_port scan_en
set scan_chains 8
