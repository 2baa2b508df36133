source [file dirname [info script]]/corners.tcl

load_routed_stage $build_dir/4_cts.odb
set_dont_use $dont_use_cells
tighten_repair_slew
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# Metal2 and Metal3 are derated by a third to leave room for pin access.
# Derating them by 0.65 and 0.5 left global routing overflowing after 30
# rounds. Layer assignment weighs resistance, because run J's long nets sat
# on Metal2 and Metal3 (35 and 47% used, Metal4 8%), which have four times
# the resistance of Metal4; on run J's tree that took setup before repair
# from -0.968 to -0.613 ns.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing $reports/5_1_grt_before_repair.txt

# REPAIR AT GLOBAL ROUTE
# Global routing finds long nets that placement underestimated, with slews
# over the limit, so slew, capacitance and setup are repaired here, and hold
# once more with the routed clock nets. The repairs run outside an
# incremental global route, since repair_timing inside one stopped with
# GRT-0229. Only the changed nets are routed again, so that the other nets
# keep the routes that the repairs were sized for. Where that leaves overflow
# (after 530 setup buffers it did once), the block is routed again from
# scratch. Slew and capacitance keep a fifth in hand, because detailed routes
# come out longer than global ones (run I lost 8 SRAM outputs to the 64 fF
# limit and 12 pins to the slew limit that way).
# Setup repair here only sizes, swaps and clones. Its rebuffering strung the
# chains of run I's worst paths, and remove_buffers after global routing
# crashes in the router's net removal (signal 11), inside an incremental
# route too.
# Slew and capacitance are repaired on the platform's layer values, without
# the fit to the extraction, which reads long nets low: with the fit, runs J
# and K came out of detailed routing with 66 and 69 pins over the slew limit
# (up to 3.69 ns), and the repair after routing, which sees no wire load,
# left 16 of them. A net that repair_design leaves over either limit, which
# its Steiner tree reads short because the global route runs round a macro,
# gets a strong buffer at its driver (buffer_long_nets in corners.tcl), and
# registers that still miss setup borrow from the paths that they launch
# (useful_skew) before setup repair.
array set timing_fit [array get layer_fit]
array set layer_fit {resistance 1.0 capacitance 1.0}
read_wire_rc {slow fast}
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
buffer_long_nets grt $reports/5_1_grt_long_nets.rpt
array set layer_fit [array get timing_fit]
read_wire_rc {slow fast}
estimate_parasitics -global_routing
if {$settings eq "1.1"} {
  # At 1.1 the datapath is repaired first, and only registers that still
  # miss setup are delayed.
  repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
  useful_skew grt $useful_skew_target(grt) 0.1 4 {estimate_parasitics -global_routing}
  repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
} else {
  useful_skew grt 0.1 0.1 4 {estimate_parasitics -global_routing}
  repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
}
repair_hold 0.03
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt} message]} {
  puts "global route: incremental routing failed ($message), routing every net again"
  global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $reports/5_1_congestion_full.rpt -verbose
}
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.log

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/route.guide
estimate_parasitics -global_routing
report_stage_timing $reports/5_1_grt_timing.txt

# GATE TO DETAILED ROUTING
# Global routing has already stopped on any overflow. Detailed routing takes
# most of the run, so it starts only when the slow-corner setup slack and
# the hold slack at both corners are within these floors. A first look at
# the layout may lower them through ROUTE_SETUP_FLOOR and ROUTE_HOLD_FLOOR.
# At 1.1 global routing reads the platform's layer values, which read setup
# below the extracted routed wires (run U: -1.178 against -0.889 ns, run W:
# -0.382 against -0.294 ns), so its floor is -0.5 ns.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : ($settings eq "1.1" ? -0.5 : -0.3)}]
set hold_floor [expr {[info exists ::env(ROUTE_HOLD_FLOOR)] ? $::env(ROUTE_HOLD_FLOOR) : -0.05}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
  error [format "global route: setup %.3f ns and hold %.3f ns, floors %.2f and %.2f" $setup_wns $hold_wns $setup_floor $hold_floor]
}
