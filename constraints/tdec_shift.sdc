# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is held high while the chains shift, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode high bypasses the reset synchronizers and disables the SRAMs
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# design limit on every transition (specification, Design limits)
set_max_transition 0.6 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# core chains and every core port
set core_in [get_ports {rst_n axi_aresetn scan_en test_mode s_soft_t* m_dec_tready s_axi_* m_axi_*} -filter "direction == input"]
lappend core_in {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_soft_t* m_dec_* stop_req status_* s_axi_* m_axi_*} -filter "direction == output"]
lappend core_out {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# apb chain and every apb port
set apb_in [get_ports {apb_* scan_in[15]} -filter {direction == input && name != apb_pclk}]
set apb_out [get_ports {apb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# clock crossings
# The two shift clocks come from separate tester channels with no fixed phase, so the
# functional crossings that remain are bounded as in functional operation.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# same bound for the apb to core direction
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# same for the apb to core direction
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
