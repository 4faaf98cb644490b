# Tile final database

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set reports $build/reports
set_thread_count 8

read_kit_corners
read_db $build/8_eco.odb
kit_settings $max_routing_layer
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]

# Stop on an open supply or an illegal placement
check_placement -verbose
check_supplies $supply_nets
check_macros

# Write the hand-off database, DEF and netlist before extraction, which drops the
# router's patches from the database
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "finish: wrote $build/final.odb, final.def and final.v"

# Time the routed tile on extracted parasitics, with the vias' resistance. The SDC is read again
# so that the port budgets count from the mean arrival on the extracted clock wires.
extract_annotated $build/final.spef
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]
check_constrained
report_checks -path_delay max -group_path_count 20 -format end -scenes slow > $reports/final_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes slow > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes slow > $reports/final_hold_slow.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Shift mode, whose inputs may change from 0 ps after the clock
read_shift_sdc constraints/dwln_tile_shift.sdc
report_checks -path_delay min -group_path_count 20 -format end -scenes slow > $reports/final_hold_shift_slow.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/final_hold_shift_fast.rpt
puts "finish: shift hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
