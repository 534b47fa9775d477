source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test inputs
# test_mode is held high for the whole test, so every clock gate is open. scan_en turns between shift and capture,
# so it is no case here: it is timed as an input of the shift clock with the other ports, into every scan flop.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_load 5 [all_outputs]

# every port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
