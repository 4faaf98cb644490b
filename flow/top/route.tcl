# Top routing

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

# Route globally. Signals use M2 to M7 and clocks M3 to M7; over a tile only M6 and M7 are free,
# since its abstract blocks M1 to M5, and M8 and M9 carry the supply alone. Over the SRAMs, which
# fill the spine's height and block M1 to M4, M6 is the only horizontal layer left, so M6 and M7,
# which carry few pins, keep all their tracks (runs/top-route-congestion.rst).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
# The router's capacity model gives some rows of cells over the tiles a single M6 track, where two
# pass-through bits share a cell, and its rounds of rerouting take one to two minutes each here.
# Five rounds are allowed; overflow that remains is left to the detailed router, whose violations
# the stage reports. With overflow left after its rounds, the router takes the non-default rule
# off one clock net and starts its rounds again, which took another ten minutes a net, so the
# rules of the tree's nets come off before routing.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "route: non-default rules taken off $cleared nets"
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/route_groute_electrical.rpt
puts "route: on the global routes [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit"
puts "route: global route done"

# Keep the global route for analysis beside the detailed router (slew, congestion, timing)
write_db $build/7_groute.odb
puts "route: wrote $build/7_groute.odb"

# Repair on the global routes, then route the changed nets again. Here repair_design ran over
# 56,420 nets without a progress line in 17 minutes (runs/top-route-first.rst), so the top repairs
# after routing, on extracted wires, in its ECO stage; TOP_ROUTE_REPAIR=1 repairs here as well.
if {[info exists ::env(TOP_ROUTE_REPAIR)] && $::env(TOP_ROUTE_REPAIR)} {
    global_route -start_incremental
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 10 -skip_pin_swap
    free_delay_cells
    repair_timing -hold -hold_margin 10
    repair_shift_hold constraints/dwln_top_shift.sdc constraints/dwln_top_func.sdc 10
    detailed_placement -max_displacement {1000 170}
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    puts "route: repaired on global routes"
} else {
    puts "route: repair on global routes left to the ECO stage"
}

# Fill the rows before detailed routing, so that the router sees the decaps. The placer
# fills each gap with the flavor of its neighbours, so it needs fill of every flavor.
set fill {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose
puts "route: rows filled"

# Route in detail, in five rounds: each took 25 to 39 minutes here, and the ECO stage's router
# goes on from the violations left (TOP_ROUTE_ITERATIONS sets -droute_end_iter)
set route_rounds [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 4}]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $route_rounds
puts "route: detailed route done"

check_supplies $supply_nets
write_db $build/7_route.odb
puts "route: wrote $build/7_route.odb"
