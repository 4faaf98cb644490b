# Top routing: repair on the global routes, then the detailed route

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
source flow/top/fence.tcl
source flow/top/clocks.tcl
source flow/top/hold.tcl
source flow/top/legalize.tcl
set build build/top
set reports $build/reports
set_thread_count 8

read_kit_corners
read_top_corners
read_db $build/7_groute.odb
kit_settings $max_routing_layer
global_route_settings
set ::clock_tree_built 1
read_sdc_strict constraints/dwln_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]

# Move each cell that shares a net with a stage cell and stands over a tile into the channel beside
# it at its own height, so that the stage fence keeps it there. Repair puts a buffer on a stage
# flop's scan-enable net at the Steiner point, often over a tile; legalized from there it went out
# to the spine, and on the fifth top's repaired global route 137 scan-enable pins of the stage flops
# reached 454 ps of slew at the end of that wire. Cells named in keep stay where they are. Returns
# the number of cells moved.
proc move_stage_neighbours_to_channels {{keep {}}} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dwln_tile"} {
            lappend tiles [$inst getBBox]
        }
    }
    set boxes [pass_channel_boxes]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $keep [$inst getName]] \
                || [$inst getPlacementStatus] in {FIRM FIXED LOCKED} || ![stage_neighbour $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over 0
        foreach tile $tiles {
            if {$x > [$tile xMin] && $x < [$tile xMax] && $y > [$tile yMin] && $y < [$tile yMax]} {
                set over 1
            }
        }
        if {!$over} {
            continue
        }
        set best ""
        foreach channel $boxes {
            lassign $channel x0 y0 x1 y1
            if {$y < $y0 || $y > $y1} {
                continue
            }
            set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [expr {($x0 + $x1) / 2 - [$box getDX] / 2}]]
            }
        }
        if {$best ne ""} {
            $inst setLocation [lindex $best 1] [$box yMin]
            incr moved
        }
    }
    return $moved
}

# Repair slew, capacitance and setup on the global routes, as the tree stage does on its placement
# estimate (scan enable's case analysis off for the slew repair), then route the changed nets
# again. The router reroutes each changed net at once, and global_route -start_incremental sets
# its congestion rounds back to 50 unless told otherwise: with overflow left, every change then ran
# them all, and repair_design printed no progress line in 15 minutes (runs/top-route-first.rst, and
# the fifth routed top). With one round an update, repair_design took 40 s and setup repair 20 s.
# Setup repair removes no buffer, since a removal in the incremental global route stopped it
# (GRT-0228, a negative edge usage). Hold is not repaired here: each delay cell rerouted globally
# at once, with FastRoute's overflow count over the whole grid, and hold repair had not finished
# its first ten endpoints of 2,360 after four minutes; the tree stage's hold repair stands.
# Cells on the stage flops' nets that repair put over a tile go into the channel first
# (move_stage_neighbours_to_channels). TOP_ROUTE_REPAIR=0 leaves this repair out.
# Setup is repaired to a 40 ps margin: on the fifth and sixth routed tops, paths that met setup on
# the repaired global routes lost up to 74 ps on the detailed route's detours, all of them through
# the reorder SRAMs' edge (the reorder unit's held words, distributors 1 and 3; runs/top-route-sixth.rst).
set route_setup_margin 40

# Hold is repaired here as well, once the global route comes out with little overflow. On the
# eighth top, with 2,489 tracks of overflow, each delay cell's incremental route took seconds and
# hold repair stopped after ten endpoints in four minutes, so the tree stage's repair stood alone
# and the routed top missed hold by 32.8 ps at SS. Its 44 worst hold endpoints after routing read
# at most 10.4 ps worse than on its global routes, and 3.8 ps better on average, hence the 10 ps
# margin. The tree stage's delay cells on the input ports stay where they are: moved to their loads
# again in each round (move_port_delay_cells), 2,209 of them were legalized again, some up to 110 um
# away. The input ports' nets that run to a port buffer are kept while hold is repaired, as in the
# tree stage, so that the delay cells go in behind the buffer, at the load: left free, the first
# repair round of the centre floorplan put HB4 delay cells on the pass-through inputs' wires from
# the west edge across tile 0, the legalizer took them some 90 um into other rows, and an HB4 there
# drove 26 fF at a 507 ps slew, which took setup from -10.9 to -124.7 ps (runs/top-route-centre.rst).
# TOP_ROUTE_HOLD=0 leaves it out.
set route_hold [expr {[info exists ::env(TOP_ROUTE_HOLD)] ? $::env(TOP_ROUTE_HOLD) : 1}]
set route_hold_margin 10
if {![info exists ::env(TOP_ROUTE_REPAIR)] || $::env(TOP_ROUTE_REPAIR)} {
    # Two rounds: the second repairs what the first round's rerouting left
    for {set round 1} {$round <= 2} {incr round} {
        set channel_cells [pass_channel_cells]
        set before [record_cells]
        global_route -start_incremental -allow_congestion -congestion_iterations 1
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 20 -cap_margin 10
        set_case_analysis 0 [get_ports scan_en]
        puts "route: round $round, after repair_design [sta::max_slew_violation_count] pins over their slew limit"
        repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_buffer_removal
        if {$route_hold} {
            free_delay_cells
            set freed [free_input_port_nets]
            set port_nets [keep_buffered_port_nets]
            repair_timing -hold -hold_margin $route_hold_margin
            repair_shift_hold constraints/dwln_top_shift.sdc constraints/dwln_top_func.sdc $route_hold_margin
            puts "route: round $round, [mend_hold_endpoints 2 -global_routing] delay cells put in by hand where repair left hold misses"
            foreach net $port_nets {
                $net setDoNotTouch 0
            }
            keep_input_port_nets $freed
        }
        puts "route: round $round, [move_stage_neighbours_to_channels $channel_cells] cells on the stage flops' nets moved from over a tile into its channel"
        # Only new, resized and moved cells are legalized, within 40 by 80 um (flow/top/legalize.tcl);
        # 80 um in y takes a cell from over a tile to the rows beside it. The stage channels are not
        # fenced, since their cells are locked: fenced, the first stage's channels (88 to 90% full)
        # left the repair's new cells there no site, and the legalizer then placed the whole group
        # again (runs/top-route-centre.rst).
        puts "route: round $round, [legalize_changed $before {40 80}]"

        check_placement -verbose
        global_route -end_incremental -allow_congestion -congestion_iterations 5 \
            -congestion_report_file $reports/route_congestion_repair_$round.rpt
        estimate_parasitics -global_routing
        report_wns -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_design_area
        report_check_types -max_slew -max_capacitance -violators > $reports/route_repaired_electrical_$round.rpt
        puts "route: round $round repaired on the global routes, [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit"
    }

    # Route every net globally again before the detailed route. The incremental routes give each
    # update one congestion round, and the detailed route that started from them counted 52,568
    # violations in round 0, against 39,567 from a full route of the repaired cells
    # (runs/top-route-centre.rst).
    pin_access
    global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/route_congestion_repaired.rpt -verbose
    estimate_parasitics -global_routing
    report_wns -digits 1
    report_worst_slack -min -digits 1
    puts "route: repaired cells routed globally again, [sta::max_slew_violation_count] pins over their slew limit"
} else {
    puts "route: repair on global routes left out"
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

# Route in detail, in 21 rounds (TOP_ROUTE_ITERATIONS sets -droute_end_iter, the last round's
# number). The router cannot go on later from a routed database: run on the fifth top's routed
# database, its first round routed every net again and was slower than from the global route (not
# finished after 15 minutes at 10%), so the rounds are all run here. With twelve rounds the top with
# the mended apply handshake ended at 361 violations, its last two rounds still taking 27% and 10%
# off (546, 399, 361), and its GDS had M3 gaps under the kit's 18 nm at the two places where those
# violations stood; the rounds after the twelfth go on from there. The router's report is written
# after every round (route_drc.rpt-N), so that each round's markers can be read.
set route_rounds [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 20}]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $route_rounds
puts "route: detailed route done"

check_supplies $supply_nets
write_db $build/7_route.odb
puts "route: wrote $build/7_route.odb"
