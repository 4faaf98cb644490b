# Top global routing: the global route on the tree stage's database, timed and saved as
# 7_groute.odb, which the route stage reads

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
set build build/top
set reports $build/reports
set_thread_count 8

read_kit_corners
read_top_corners
read_db $build/6_cts.odb
kit_settings $max_routing_layer
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_top_func.sdc
set_propagated_clock [all_clocks]

# Route globally with the layer and strip adjustments of flow/top/settings.tcl
puts "groute: M3 taken out of [global_route_settings] staging banks' pin strips"
pin_access
# The router's capacity model gives some rows of cells over the tiles a single M6 track, where two
# pass-through bits share a cell, and its rounds of rerouting take one to two minutes each here.
# Five rounds are allowed; overflow that remains is left to the detailed router, whose violations
# the stage reports. With overflow left after its rounds, the router takes the non-default rule
# off one clock net and starts its rounds again, which took another ten minutes a net, so the
# rules of the tree's nets come off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "groute: non-default rules taken off $cleared nets"
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/route_groute_electrical.rpt
puts "groute: on the global routes [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit"
puts "groute: global route done"

write_db $build/7_groute.odb
puts "groute: wrote $build/7_groute.odb"

