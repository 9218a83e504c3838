# dpdc_top flow settings

set design dpdc_top

# Rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set macro_halo_um 1.08

# Scan
set scan_enable_port scan_en

# Placement
# The top's cells take under a tenth of the free core, so a low density spreads them at no cost.
set place_density 0.45
set setup_margin_ps 0

# Routing
# The partitions block M1 to M5, so the top crosses them on M6 and M7.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Scan chains
# The partitions own chains 0 to 15, four each. The top's chains follow, one clock each.
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_column_um 4.32
set sync_first_stage_pattern {*.stage1$*}
set reset_sync_pattern {u_reset_*}
set scan_chain_clocks {16 clk_orx 17 clk_dfe 18 clk_dfe 19 hclk}

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step_ps 24
set hold_margin_ps 10

# Partition clock latency at SS
# The tree builder can't take the partitions' internal insertion delays from their views, so they are
# given here as the routed partition's mean insertion at SS (clock tree check of dpdc_chan), with the
# pin arrival wanted for clk_orx and the limit from any clock port.
set partition_latency_ps {clk_orx 234 clk_dfe 246}
set partition_pin_target_ps {clk_orx 150}
set max_insertion_ps 595

# Global routing
set global_route_adjustment 0.25

# Post-route ECO
# The repair sessions on the routed database mend what is still missed, to these margins. The slew and
# capacitance margins are nil there, so that only real misses are rebuffered and rerouted.
set eco_setup_margin_ps 0
set eco_hold_margin_ps 4
set eco_slew_margin_pct 0
set eco_cap_margin_pct 0
