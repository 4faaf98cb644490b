# Top final database

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
set build build/top
set reports $build/reports
set_thread_count 8

read_kit_corners
read_top_corners
# The ECO stage's database, or the one that TOP_FINISH_FROM names (flow/top/top.mk)
set from [expr {[info exists ::env(TOP_FINISH_FROM)] ? $::env(TOP_FINISH_FROM) : "8_eco"}]
read_db $build/$from.odb
puts "finish: read $build/$from.odb"
kit_settings $max_routing_layer
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_top_func.sdc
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

# Time the routed top on extracted parasitics, with the vias' resistance. The SDC is read again
# so that the port budgets count from the mean arrival on the extracted clock wires.
extract_annotated $build/final.spef
read_sdc_strict constraints/dwln_top_func.sdc
set_propagated_clock [all_clocks]
check_top_constrained
report_checks -path_delay max -group_path_count 20 -format end -scenes slow > $reports/final_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes slow > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes slow > $reports/final_hold_slow.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast > $reports/final_hold_paths.rpt
report_clock_skew -digits 1 -scenes slow > $reports/final_skew.rpt
foreach corner {slow fast} {
    puts [format "finish: func %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $corner \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 3]]
}
report_design_area

# Shift mode, whose inputs may change from 0 ps after the clock
read_shift_sdc constraints/dwln_top_shift.sdc
report_checks -path_delay min -group_path_count 20 -format end -scenes slow > $reports/final_hold_shift_slow.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/final_hold_shift_fast.rpt
foreach corner {slow fast} {
    puts [format "finish: shift %s hold %.1f ps" $corner [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 3]]
}
