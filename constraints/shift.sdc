# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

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
# Scan shift with the reset ports driving every flip-flop reset directly.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# CLOCK DOMAIN CROSSINGS
# In shift the tester drives both clocks at 20 MHz from one source with
# aligned edges, so paths between them are timed as synchronous, for setup
# and hold, with no bound of their own. No chain crosses clocks. The reset
# ports drive the flip-flop resets of both domains in scan_mode, and a 7.1 ns
# crossing bound would leave no room for their 10 ns input budget.

# Hold is waived only at the functional D pins of the flip-flops that take
# data from the other clock. scan_en holds SCE at 1 in shift, so these
# flip-flops capture SCD and never sample D. Their scan inputs and the
# removal checks from the reset ports stay timed.

# clk to hclk: read data from bridge_read_data, D not sampled in shift
set_false_path -hold -from [get_clocks clk] -to [get_pins {ahb_hrdata*/D}]
# clk to hclk: first stages of the ready, acknowledge and reset synchronizers, D not sampled in shift
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_bridge.u_ready_sync.stage[0][0]$_DFF_P_/D u_bridge.u_acknowledge_sync.stage[0][0]$_DFF_P_/D u_bridge.u_reset_sync.stage[0][0]$_DFF_P_/D}]

# Synthesis names most of the bridge's clk copy of the held request
# (copy_address, copy_write_data, copy_write) after the nets that it drives:
# table_index, u_pfb.unused_bits, table_write_data and table_write.
# hclk to clk: clk copy of the held address, write data and write flag, D not sampled in shift
set_false_path -hold -from [get_clocks hclk] -to [get_pins {table_write_data*/D table_index*/D table_write$_DFF_P_/D u_bridge.copy_address*/D u_pfb.unused_bits$_DFF_P_/D}]
# hclk to clk: first stages of the request and hclk reset synchronizers, D not sampled in shift
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_bridge.u_request_sync.stage[0]$_DFF_P_/D u_seq.u_sync_hreset.stage[0][0]$_DFF_P_/D}]

# PORTS ON CLK
# The tester drives rst_n on the clk edge in shift, so it is timed like a data input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n rx_data[*] rx_valid tbase_time[*] slot_release[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {slot_data[*] slot_valid[*] slot_rec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# PORTS ON HCLK
set outside_fabric [at_mean_arrival hclk]
set hclk_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]

set_input_delay {*}$outside_fabric -max 10.0 $hclk_inputs
set_input_delay {*}$outside_fabric -min 0.0 $hclk_inputs
set_output_delay {*}$outside_fabric -max 10.0 $hclk_outputs
set_output_delay {*}$outside_fabric -min 0.0 $hclk_outputs
