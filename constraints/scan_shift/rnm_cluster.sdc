source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# shift mode
# test_mode holds the clock gates open for the whole test. scan_en is held too, although it turns between shift and
# capture: it reaches the flops of both clocks through one buffer chain of about 3.3 ns, and timed against both
# clocks its pairings across them would need a bound within the crossings' 943 ps. Each lane times its own scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the program memory has a typical view only, so it is derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains
# chains 0 to 7 shift on clk and chain 8 on hclk, with 3 ns of the tester's 10 ns period on each side
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# functional ports keep their functional budgets
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_hwrite ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$core -max 380 [get_ports {step_start rst_n}]
set_input_delay {*}$core -min 0 [get_ports {step_start rst_n}]
set_output_delay {*}$core -max 380 [get_ports step_done]
set_output_delay {*}$core -min 0 [get_ports step_done]
set_input_delay {*}$core -max 470 [get_ports bool_in*]
set_input_delay {*}$core -min 0 [get_ports bool_in*]
set_output_delay {*}$core -max 470 [get_ports bool_out*]
set_output_delay {*}$core -min 0 [get_ports bool_out*]

# clock domain crossings
# the synchronizers and held registers between the two clocks keep their functional bound, without a
# hold check
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 943
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 943
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
