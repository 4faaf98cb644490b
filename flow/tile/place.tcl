# Tile placement

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set build build/tile
set reports $build/reports
file mkdir $reports
set_thread_count 8

read_kit_libs SS
read_db $build/4_scan.odb
kit_settings $max_routing_layer
read_sdc_strict constraints/dwln_tile_func.sdc

# Place globally, timing-driven
remove_buffers
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Fix the bit slices, then place the logic again around them from scratch. An incremental
# placement kept the logic where the first placement had left the flops, up to 16 um away.
source flow/tile/slices.tcl
global_placement -timing_driven -density $place_density
puts "place: placed around the slices"

# Stitch the chains by location
scan_stitch $scan_chains scan_in scan_out
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout. Lift the case analysis on
# scan_en for the repair, which leaves a constant net unbuffered, and scan_en reaches every flop.
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "place: design repaired"

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup on the legal placement, then legalize the changed cells. Repaired before
# legalization, the tile lost the repair again and read -47.8 ps.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: setup repaired, placement legal"

# Stop on a gap in the constraints, the macros or the supplies
estimate_parasitics -placement
check_constrained
check_macros
check_supplies $supply_nets

# Report timing at SS
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
puts "place: wrote $build/5_place.odb"
