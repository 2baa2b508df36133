source [file dirname [info script]]/corners.tcl

load_routed_stage $build_dir/5_3_margin.odb
set reports $build_dir/reports
file mkdir $reports

# FILL
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) next
# to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# EXTRACTION
source $flow_dir/extract.tcl
extract_corners 6_final

# TIMING
report_stage_timing $reports/6_final_timing.txt

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_macro_hold $reports/6_final_macro_hold.txt
