source [file dirname [info script]]/setup.tcl

set_thread_count $thread_count
read_db $build_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails meet the TopMetal1 straps, which are the block's supply pins.
# There is no ring, so the chip joins the straps from above. Horizontal
# Metal5 straps are kept to the SRAMs, because over the rows they would block
# the via stacks from the rails beneath them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins are Metal4 stripes, VDD! low and VDDARRAY! high in
# each column. Metal5 straps every 15 um cross both parts of every column in
# either orientation and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 5.7 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/2_2_grid.odb
