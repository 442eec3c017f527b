# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: scan muxes and clock-gate test enables open, the tester drives both resets past the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_data[*] res_valid res_last}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# tester ports, core domain
set inputs [get_ports {rst_n smp_data[*] smp_slot[*] smp_valid res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {drv_data[*] drv_valid drv_abort res_data[*] res_valid res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# tester ports, configuration domain
set inputs [get_ports {cfg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$config -max 10.0 $inputs
set_input_delay {*}$config -min 0.0 $inputs
set outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$config -max 10.0 $outputs
set_output_delay {*}$config -min 0.0 $outputs

# crossings between clk and cfg_clk
set crossing 40.0

# each chain stays in one clock, and the functional crossings keep their synchronizers and held data, so the
# clocks stay unrelated in shift and a path between them only has to settle within one shift period
set_max_delay -ignore_clock_latency $crossing -from [get_clocks cfg_clk] -to [get_clocks clk]
# same bound in the other direction
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to [get_clocks cfg_clk]
# the two clocks are unrelated, so hold between them means nothing
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the two clocks are unrelated, so hold between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
