# Tile clock tree

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set reports $build/reports
set_thread_count 8

read_kit_corners
read_db $build/5_place.odb
kit_settings $max_routing_layer
read_sdc_strict constraints/dwln_tile_func.sdc

# Build the tree on M5 wires from LVT buffers. The platform's clock wire model is
# 51 ohm/um, while M5 has 19, and the tree comes out too deep with it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
puts "cts: tree built"

# Count port budgets from the tree's mean arrival from now on
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree buffers, then repair setup and hold at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
free_delay_cells
repair_timing -hold -hold_margin 10
repair_shift_hold constraints/dwln_tile_shift.sdc constraints/dwln_tile_func.sdc 10
detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: setup and hold repaired"

# Stop on a gap in the constraints, the macros or the supplies
estimate_parasitics -placement
check_constrained
check_macros
check_supplies $supply_nets

# Report the tree and timing
report_clock_skew -digits 1 -scenes slow > $reports/cts_skew.rpt
report_clock_latency -digits 1 -scenes slow > $reports/cts_latency_slow.rpt
report_clock_latency -digits 1 -scenes fast > $reports/cts_latency_fast.rpt
report_checks -path_delay max -group_path_count 20 -format end -scenes slow > $reports/cts_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes slow > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes slow > $reports/cts_hold_slow.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast > $reports/cts_hold_fast.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
