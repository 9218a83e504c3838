# dpdc_chan flow settings

set design dpdc_chan

# Floorplan
set core_utilization 58
set max_height_um 50.0
set core_margin_um 0.54
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance_tracks 2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# Power grid
set supply_pin_layer M5
set strap_width_um 0.12
set strap_spacing_um 0.072
set strap_pitch_um 5.4
set strap_offset_um 0.3

# Scan
set scan_enable_port scan_en
set scan_exempt_instances {}
set scan_chain_count 4
set scan_column_um 2.16
set scan_port_buffer BUFx2_ASAP7_75t_L
set sync_first_stage_pattern {*.stage1$*}

# The last chain starts on clk_orx flops and ends on the clk_dfe ones, behind a lockup latch.
set scan_mixed_chain 3
set scan_mixed_clocks {clk_orx clk_dfe}
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Placement
set place_density 0.68
set setup_margin_ps 0

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# The clk_dfe tree is delayed to the mean of the clk_orx tree, which starts behind the clock gate.
set delayed_clocks {clk_orx clk_dfe}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 24
set hold_margin_ps 10

# Shift mode: the shift SDC's hold uncertainty, and the spread between clk_orx and clk_dfe at the
# partition's pins that the top may deliver, which crossings between the two trees are repaired for
set shift_hold_uncertainty_ps 8
set shift_clock_spread_ps 30

# Routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
set global_route_adjustment 0.25

# Post-route ECO
# The repair sessions on the routed database mend what is still missed, to these margins. The slew and
# capacitance margins are nil there, so that only real misses are rebuffered and rerouted.
set eco_setup_margin_ps 0
set eco_hold_margin_ps 4
set eco_slew_margin_pct 0
set eco_cap_margin_pct 0
