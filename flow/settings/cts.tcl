# THREADS
set cts_threads 8                        ;# fixed, so that repair repeats exactly

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L   ;# for the root buffer's cell where it drives clock pins only, and for delay buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}  ;# with BUFx12, 997 of r13's 1,195 tree cells took 6.9 mW at TT
set clock_wire_layer M5                  ;# the platform's 51 ohm/um overstates the clock wires
set clock_routing_layers M4-M7

# TIMING REPAIR
set cts_setup_margin_ps 10
set slvt_slack_ps 20                      ;# setup slack under which logic cells start in SLVT
set repair_tns_percent 20                ;# of the failing endpoints
set repair_iterations 100                ;# about 6 s each after the tree
set hold_margin_ps 20                    ;# hold fell 12.8 ps from the tree to extraction in r05
set hold_buffer_percent 8                ;# of the instances; r05 took 5%
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_patch_cell HB4xp67_ASAP7_75t_L
set hold_patch_setup_ps 100              ;# setup slack a patched endpoint must have
set hold_patch_rounds 4
set port_hold_margin_ps 40               ;# paths from input ports; r13 lost 18 ps of them to sign-off
set chain_head_cell HB4xp67_ASAP7_75t_L     ;# in front of each chain's first SI

# MACRO CLOCKS
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_gate ICGx3_ASAP7_75t_L   ;# a gate that drives a macro alone
set macro_clock_lead_ps 90               ;# the macro's own buffer and the wire to it at SS
set bank_macro_pattern fakeregfile_*     ;# register files, each pin behind a gate of its own
set bank_tap_buffer BUFx12_ASAP7_75t_L   ;# drives the tapped net, which feeds all 16 bank gates
set bank_gate_lead_ps 110                ;# an ICGx3 into a bank pin and the wire to it at SS
set macro_clock_shift_limit_ps 150
set write_setup_margin_ps 30
set write_hold_repair_ps 40              ;# hold at FF that repair may buy back on the write port
set write_delay_buffer BUFx2_ASAP7_75t_L
set write_delay_step_ps 20               ;# one delay buffer at SS

# GATE SKEW
set gate_skew_limit_ps 80               ;# at most four delay buffers ahead of a clock gate, over all three rounds
set gate_skew_latest_ps 495             ;# no delayed register later than this at SS on placement parasitics;
                                         ;# r09's final extraction read the flops 30 to 36 ps earlier, which
                                         ;# leaves the plan's 500 ps insertion and, from an earliest flop of
                                         ;# about 410 ps, its 100 ps skew
set gate_skew_spread_ps 88              ;# nor later than the earliest register by more: r16's skew read
                                         ;# 86.9 ps here and 96.2 ps at sign-off, against the plan's 100 ps
set late_gate_skew_threshold_ps 15     ;# the third round's: the global route stage's setup margin
set gate_port_skew_ps 30                ;# no port register behind a delayed gate later than the registers' mean
                                         ;# by more at SS (sign-off's port skew limit is 46.9 ps)

# CLOCK PIN SLEW
set clock_pin_slew_target_ps 45          ;# at SS on placement parasitics; 71 ps at TT in r05 read 67 ps here
set clock_slew_rounds 4
