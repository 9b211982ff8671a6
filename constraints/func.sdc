# Functional mode

# Clocks
create_clock -name core_clk -period 13.333 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold shift and the reset bypass off, since functional use keeps both at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAMs to 10%, because they have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Limit every slew to 0.75 ns. The flow drops the SRAMs' own 0.04 ns limit,
# which no cell meets, so their address, mask and select pins are held to this.
set_max_transition 0.75 [current_design]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Pixel stream on core_clk
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_input_delay {*}$core_outside -max 4.7 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 4.7 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_tready]

# Result stream on core_clk
set result_outputs [get_ports {res_tdata[*] res_tvalid}]
set_output_delay {*}$core_outside -max 5.3 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_input_delay {*}$core_outside -max 5.3 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_tready]

# Register port on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 22.5 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 22.5 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Scan chains 0 to 6 on core_clk, chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 6.6 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 6.6 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 6.6 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 6.6 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable reaches flops of both clocks
set_input_delay {*}$core_outside -max 6.6 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 6.6 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# Asynchronous resets
# Bound each reset from its pin to one core period and drop its hold check.
# Assertion is asynchronous and release passes a synchronizer in its own domain.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register-port crossing
# Bound the request and acknowledge levels and the words they hold to one core
# period, since a synchronized level selects them two edges after it lands.
# Hold has no meaning between the two unrelated clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
