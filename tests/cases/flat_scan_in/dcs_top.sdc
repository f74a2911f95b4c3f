# Scan input case, top constraints

create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk_core -max 400 [get_ports {data_in scan_in[0]}]
set_input_delay -clock clk_core -min 40 [get_ports {data_in scan_in[0]}]
set_output_delay -clock clk_core -max 400 [get_ports data_out]
set_output_delay -clock clk_core -min 0 [get_ports data_out]
