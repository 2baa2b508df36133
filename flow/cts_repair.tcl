source [file dirname [info script]]/corners.tcl

# The SDC is read in a session of its own once the tree is built, so that the
# port budgets count from the registers' mean clock arrival. Sourcing it again
# in the tree's own session crashes OpenSTA in set_load, because the tree
# builder has already estimated parasitics.
load_routed_stage $build_dir/4_1_cts.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]

set reports $build_dir/reports
file mkdir $reports
report_stage_timing $reports/4_cts_before_repair.txt

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers the spread between these estimates and sign-off's
# extraction. The rebuffer cells of the first round are kept, because after
# the tree they carry most of its gain, and the last round only sizes and
# swaps to win back what the hold cells cost.
repair_timing -setup -setup_margin 0.05 -repair_tns 20
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 20 -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set rebuffers 0
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    incr rebuffers
  }
}
puts "rebuffer cells kept: $rebuffers"

write_db $build_dir/4_cts.odb

# TIMING
report_stage_timing $reports/4_cts_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes fast > $reports/4_cts_hold.rpt
report_macro_hold $reports/4_cts_macro_hold.txt
