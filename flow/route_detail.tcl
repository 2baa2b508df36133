source [file dirname [info script]]/corners.tcl

load_routed_stage $build_dir/5_1_grt.odb
set reports $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1

# Each antenna repair reruns the router's first passes, so at most three
# rounds are taken.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build_dir/maze.log -verbose 1
  incr round
}
check_antennas -report_file $reports/5_route_antennas.log

write_db $build_dir/5_route.odb
