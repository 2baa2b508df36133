# CLOCKS
create_clock -name clk -period 7.102 [get_ports clk]
create_clock -name hclk -period 15.625 [get_ports hclk]

set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.47 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing enters a two-flop synchronizer
# or is held stable by the bridge handshake, so its delay is bounded to one
# clk period and it has no hold relation.
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous crossing, bounded to one clk period.
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous crossing, no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous crossing, no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# SAMPLES AND TIME BASE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 3.2 [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$outside -max 3.9 [get_ports {tbase_time[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tbase_time[*]}]

# RESET
# rst_n is asserted asynchronously and released through the synchronizers,
# so it is bounded like a crossing and has no hold relation to either clock.
# The zero input delay only gives the synchronizer inputs an arrival.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous and bounded to one clk period.
set_max_delay 7.1 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, no hold relation.
set_false_path -hold -from [get_ports rst_n]

# SLOTS
set_input_delay {*}$outside -max 2.8 [get_ports {slot_release[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {slot_release[*]}]

set slot_outputs [get_ports {slot_data[*] slot_valid[*] slot_rec_*}]
set_output_delay {*}$outside -max 2.8 $slot_outputs
set_output_delay {*}$outside -min 0.0 $slot_outputs

# AHB-LITE
# ahb_hresetn is released synchronously to hclk, so it carries the AHB budget
# and its recovery and removal checks are timed.
set outside_fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay {*}$outside_fabric -max 7.8 $ahb_inputs
set_input_delay {*}$outside_fabric -min 0.0 $ahb_inputs
set_output_delay {*}$outside_fabric -max 7.8 $ahb_outputs
set_output_delay {*}$outside_fabric -min 0.0 $ahb_outputs

# SCAN PORTS
# The chains keep running in functional mode, so their ends carry half a
# period of their own clock. Chains 0 to 6 are on clk and chain 7 on hclk.
set_input_delay {*}$outside -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_fabric -max 7.8 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_fabric -max 7.8 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_fabric -min 0.0 [get_ports {scan_out[7]}]
