# dpdc_chan functional mode

# Clocks
create_clock -name clk_orx -period 813.8 [get_ports clk_orx]
create_clock -name clk_dfe -period 1627.6 [get_ports clk_dfe]

set_clock_uncertainty -setup 25 [get_clocks clk_orx]
set_clock_uncertainty -hold 8 [get_clocks clk_orx]
set_clock_uncertainty -setup 40 [get_clocks clk_dfe]
set_clock_uncertainty -hold 8 [get_clocks clk_dfe]

# Test controls
# Functional mode holds the scan enable and the clock gates' test enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Port budgets
# Every input goes straight to a flop and every output comes straight from one, so the top's side of a
# boundary path holds a whole register-to-register path less the partition's pin wire. The top gets 60%
# of the period, the partition keeps 40% for its pin wire and buffers. The minimum of 20 ps is less than
# any launching flop's clock-to-output delay.

# ORx, control and configuration
set orx_outside [at_mean_arrival clk_orx]
set orx_inputs [get_ports {orx_data* ctl_wake ctl_enable ctl_start cfg_fcw* cfg_phase* rst_orx_n}]
set_input_delay {*}$orx_outside -min 20 $orx_inputs
set_input_delay {*}$orx_outside -max 488 $orx_inputs

# Observation
set dfe_outside [at_mean_arrival clk_dfe]
set dfe_inputs [get_ports {obs_pop rst_dfe_n}]
set dfe_outputs [get_ports {obs_data* obs_valid obs_overflow}]
set_input_delay {*}$dfe_outside -min 20 $dfe_inputs
set_input_delay {*}$dfe_outside -max 977 $dfe_inputs
set_output_delay {*}$dfe_outside -min 20 $dfe_outputs
set_output_delay {*}$dfe_outside -max 977 $dfe_outputs

# Test ports
# Chains 0 to 2 hold clk_orx flops only; chain 3 ends on the clk_dfe side.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$orx_outside -min 20 $test_inputs
set_input_delay {*}$orx_outside -max 488 $test_inputs
set_output_delay {*}$orx_outside -min 20 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$orx_outside -max 488 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$dfe_outside -min 20 [get_ports {scan_out[3]}]
set_output_delay {*}$dfe_outside -max 977 [get_ports {scan_out[3]}]

# Crossings between clk_orx and clk_dfe
# The FIFO passes Gray pointers through two-flop synchronizers, and its head register reads a word whose
# write pointer has already crossed. Each pointer steps at most once a clk_dfe period, since HB2 writes
# every other clk_orx cycle. One clk_orx period keeps the pointer bits well within one step of each
# other, and matches the top's bound. Hold has no meaning between asynchronous clocks.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_clocks clk_dfe]
set_false_path -hold -from [get_clocks clk_orx] -to [get_clocks clk_dfe]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_dfe] -to [get_clocks clk_orx]
set_false_path -hold -from [get_clocks clk_dfe] -to [get_clocks clk_orx]
