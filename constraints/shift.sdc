# Scan shift mode

# Clocks
# The tester drives both clocks at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift holds scan_en and test_mode high, so every chain shifts and the resets come
# straight from their pins past the synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set acq_outside [at_mean_arrival clk_acq]

# Ports of clk_core
# Chain 7 holds the clk_acq registers, the other chains those of clk_core.
set core_inputs [get_ports {pix*_req_valid pix*_req_addr* pix_buf_release rst_core_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {pix*_req_ready pix*_rsp_valid pix*_rsp_data* pix_buf_ready pix_buf_sel pix_buf_tx*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports of clk_acq
set acq_inputs [get_ports {cap_valid cap_last cap_data* sts_ready scan_in[7]}]
set_input_delay {*}$acq_outside -max 10.0 $acq_inputs
set_input_delay {*}$acq_outside -min 0.0 $acq_inputs
set acq_outputs [get_ports {cap_credit sts_valid sts_data* scan_out[7]}]
set_output_delay {*}$acq_outside -max 10.0 $acq_outputs
set_output_delay {*}$acq_outside -min 0.0 $acq_outputs

# Resets
# With test_mode high each reset pin drives its registers' resets directly, through the
# whole reset tree, so rst_core_n is timed as an input of its clock above. rst_acq_n
# also reaches the core side of the link. The tester changes neither pin while
# shifting, so rst_acq_n is timed as in the functional mode, from the pin with no
# outside delay, bounded by the 5 ns of the crossings, and with no hold check on an
# asynchronous edge.
set_input_delay {*}$acq_outside 0.0 [get_ports rst_acq_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_acq_n]
set_false_path -hold -from [get_ports rst_acq_n]

# Crossings
# The FIFO pointers and data words still cross between the two tester clocks. They keep
# the functional bound, and hold is not checked across clocks with no phase relation.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_acq]
