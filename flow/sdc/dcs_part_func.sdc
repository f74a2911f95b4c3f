# dcs_part functional mode

# Define the core clock (ps and fF, as in the ASAP7 Liberty)
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, because their views exist at one corner only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Hold the scan enable low in sign-off only. The flow leaves it free, so that
# hold repair also covers the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Keep scan_en at 0, its value outside test
    set_case_analysis 0 [get_ports scan_en]
}

# Set drivers and loads
# The clock port stays undriven while timing views are written, because
# write_timing_model adds the driver's delay to every arc of the view.
if {[info exists ::env(DCS_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Reference streams, from top pins through buffers only
set ref_ports [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$core -max 490 $ref_ports
set_input_delay {*}$core -min 0 $ref_ports

# Observation stream and reset, from top registers
set obs_ports [get_ports {obs_data[*] obs_valid rst_n}]
set_input_delay {*}$core -max 470 $obs_ports
set_input_delay {*}$core -min 0 $obs_ports

# Scheduler interface
set ctl_in [get_ports {ctl_trig ctl_branch[*] ctl_nbr[*]}]
set_input_delay {*}$core -max 470 $ctl_in
set_input_delay {*}$core -min 0 $ctl_in
set ctl_out [get_ports {ctl_busy ctl_done}]
set_output_delay {*}$core -max 470 $ctl_out
set_output_delay {*}$core -min 0 $ctl_out

# Solver interface
set sol_in [get_ports {sol_gnt sol_rdata[*] sol_rvalid sol_err}]
set_input_delay {*}$core -max 470 $sol_in
set_input_delay {*}$core -min 0 $sol_in
set sol_out [get_ports {sol_req sol_wdata[*] sol_wvalid}]
set_output_delay {*}$core -max 470 $sol_out
set_output_delay {*}$core -min 0 $sol_out

# Results and capture read
set res_in [get_ports {res_rd res_addr[*]}]
set_input_delay {*}$core -max 470 $res_in
set_input_delay {*}$core -min 0 $res_in
set res_out [get_ports {res_rdata[*] res_rvalid}]
set_output_delay {*}$core -max 470 $res_out
set_output_delay {*}$core -min 0 $res_out

# Scan ports
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 470 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
