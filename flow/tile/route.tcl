# Tile routing

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set reports $build/reports
set_thread_count 8

read_kit_corners
read_db $build/6_cts.odb
kit_settings $max_routing_layer
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
puts "route: global route done"

# Repair on the global routes, then route globally once more. The incremental global route
# that used to follow the repair stopped with GRT-0232 once the repair had added over 400 hold
# buffers, although the first route had no overflow; a full route takes about two minutes.
# Slew gets a 30% margin: at 15%, which aims under 272 ps on the global routes, sign-off's
# extracted slews reached 357.9 ps against the limit of 320.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 10 -skip_pin_swap
free_delay_cells
repair_timing -hold -hold_margin 10
repair_shift_hold constraints/dwln_tile_shift.sdc constraints/dwln_tile_func.sdc 10
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: repaired on global routes"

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

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "route: detailed route done"

check_supplies $supply_nets
write_db $build/7_route.odb
puts "route: wrote $build/7_route.odb"
