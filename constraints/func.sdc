# clocks
create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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

# functional mode: scan muxes and clock-gate test enables closed, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_data[*] res_valid res_last}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# core clock: sample beats, west
set samples [get_ports {smp_data[*] smp_slot[*] smp_valid}]
set_input_delay {*}$core -max 3.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# core clock: drive sample, east
set drive [get_ports {drv_data[*] drv_valid drv_abort}]
set_output_delay {*}$core -max 2.9 $drive
set_output_delay {*}$core -min 0.0 $drive

# core clock: result stream, east
set results [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core -max 4.0 $results
set_output_delay {*}$core -min 0.0 $results
set_input_delay {*}$core -max 4.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# configuration clock: register port, north
set requests [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -max 10.0 $requests
set_input_delay {*}$config -min 0.0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -max 10.0 $answers
set_output_delay {*}$config -min 0.0 $answers

# asynchronous resets
set resets [get_ports {rst_n cfg_rst_n}]
set release 7.2727

# each reset asserts asynchronously and is released through a synchronizer of its own clock, so the pin
# only has to reach its synchronizer within one core period
set_max_delay -ignore_clock_latency $release -from $resets
# a reset pin changes at any time, so hold against either clock means nothing
set_false_path -hold -from $resets
# rst_n also reaches the D pin of a two-flop synchronizer, which is an endpoint only with a start clock on the pin; the
# maximum delay above still sets its requirement
set_input_delay 0.0 -clock clk [get_ports rst_n]

# scan ports, still in functional use
# chains 0 to 6 are clocked by clk and chain 7 by cfg_clk; the pins carry no data here, so they get a
# 1 ns budget against their own clock and are checked like any other port
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 1.0 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$config -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 1.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$config -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# crossings between clk and cfg_clk
set crossing 7.2727

# the request and acknowledge pass two-flop synchronizers, and address, data, direction and read data
# are held until the synchronized level qualifies them, so each crossing wire only has to settle within
# one core period
set_max_delay -ignore_clock_latency $crossing -from [get_clocks cfg_clk] -to [get_clocks clk]
# same bound for the acknowledge and the held read data
set_max_delay -ignore_clock_latency $crossing -from [get_clocks clk] -to [get_clocks cfg_clk]
# the two clocks are unrelated, so hold between them means nothing
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the two clocks are unrelated, so hold between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
