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
# Scan capture, with the flip-flops on their functional D pins and the reset
# ports driving every flip-flop reset directly.
set_case_analysis 1 [get_ports scan_mode]
# Capture with scan_en low, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# CLOCK DOMAIN CROSSINGS
# The tester drives both clocks at 20 MHz from the shift source, so paths
# between them are timed as synchronous for setup. That keeps the path from
# the last shift edge of one clock to the capture pulse of the other.

# Hold is cut only between registers. The pattern drives and strobes the
# ports on the tester cycle whichever clock pulses, so the removal of
# ahb_hresetn at the clk half of the bridge and the hold of rst_n at the hclk
# reset synchronizer stay timed.

# A capture cycle pulses exactly one clock, so a clk register never launches on an hclk capture edge.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
# A capture cycle pulses one clock only, so an hclk register never launches on a clk capture edge.
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]

# PORTS ON CLK
# The pattern drives rst_n on the tester cycle, so it is timed like a data input.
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
