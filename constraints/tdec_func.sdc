# clocks
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is held low in functional operation, which leaves every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]
# test mode is held low, which leaves the reset synchronizers and SRAM enables functional
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# design limit on every transition (specification, Design limits)
set_max_transition 0.6 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# soft input stream
set soft_in [get_ports {s_soft_tvalid s_soft_tdata[*]}]
set_input_delay {*}$core -max 3.5 $soft_in
set_input_delay {*}$core -min 0.0 $soft_in
set_output_delay {*}$core -max 3.5 [get_ports s_soft_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_soft_tready]

# pass-through from the application subsystem
set axi_west_in [get_ports s_axi_* -filter "direction == input"]
set axi_west_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 4.3 $axi_west_in
set_input_delay {*}$core -min 0.0 $axi_west_in
set_output_delay {*}$core -max 4.3 $axi_west_out
set_output_delay {*}$core -min 0.0 $axi_west_out

# pass-through to shared memory
set axi_east_in [get_ports m_axi_* -filter "direction == input"]
set axi_east_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 3.9 $axi_east_in
set_input_delay {*}$core -min 0.0 $axi_east_in
set_output_delay {*}$core -max 3.9 $axi_east_out
set_output_delay {*}$core -min 0.0 $axi_east_out

# decoded output stream
set dec_out [get_ports {m_dec_tvalid m_dec_tdata[*] m_dec_tlast}]
set_input_delay {*}$core -max 3.1 [get_ports m_dec_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_dec_tready]
set_output_delay {*}$core -max 3.1 $dec_out
set_output_delay {*}$core -min 0.0 $dec_out

# stop request and status
set status_out [get_ports {stop_req status_*}]
set_output_delay {*}$core -max 3.1 $status_out
set_output_delay {*}$core -min 0.0 $status_out

# test controls and core scan chains
set core_control [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3.1 $core_control
set_input_delay {*}$core -min 0.0 $core_control
set_output_delay {*}$core -max 3.1 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# apb slave
set apb_in [get_ports apb_* -filter {direction == input && name != apb_pclk && name != apb_presetn}]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max 12.5 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 12.5 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# apb scan chain
set_input_delay {*}$apb -max 3.1 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 3.1 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# resets
# Every reset asserts asynchronously and is released through a synchronizer of its own domain.
# The port therefore gets no input delay, only a bound on its delay to the synchronizer.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn apb_presetn}]
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n axi_aresetn apb_presetn}]

# clock crossings
# clk and apb_pclk are asynchronous. Commands and status cross by a handshake with held data,
# so each crossing is bounded to one core period and needs no hold check.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# same bound for the apb to core direction
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# same for the apb to core direction
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
