# Tile hold ECO on the routed database

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set reports $build/reports
set_thread_count 8

read_kit_corners
read_db $build/7_route.odb
kit_settings $max_routing_layer
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed tile on its extracted wires
extract_annotated $build/eco_extracted.spef
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]

# Collect hold endpoints under the margin, at both corners
# The routing stage repairs hold on global routes, where the clock's mean arrival, from which
# the port budgets count, sits a few picoseconds from its extracted value. The registers that
# an input reaches through its port buffer alone then miss by up to 25 ps.
set margin 8.0
proc hold_misses {margin} {
    set misses {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -slack_max $margin] {
            set pin [get_property $path_end endpoint]
            set slack [get_property $path_end slack]
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}

# Record every cell and net, to find what the ECO touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# Insert delay buffers beside each missing endpoint, one a round, in both modes
set delay_cell BUFx2_ASAP7_75t_L
set added 0
set touched {}
foreach mode {func shift} {
    read_sdc_strict constraints/dwln_tile_$mode.sdc
    set_propagated_clock [all_clocks]
    for {set round 1} {$round <= 4} {incr round} {
        set misses [hold_misses $margin]
        puts "eco: $mode round $round, [dict size $misses] hold endpoints under $margin ps"
        if {[dict size $misses] == 0} break
        dict for {pin slack} $misses {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "eco: [get_full_name $pin] is not an instance pin"
            }
            lassign [[$iterm getInst] getLocation] x y
            set net [$iterm getNet]
            dict set touched [$net getName] 1
            incr added
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_$added -net_name eco_hold_net_$added
            dict set touched eco_hold_net_$added 1
            puts [format "eco:   %s at %.1f ps, buffer eco_hold_%d" [get_full_name $pin] $slack $added]
        }
    }
    if {[dict size [hold_misses $margin]] != 0} {
        error "eco: hold endpoints remain in $mode mode after four rounds"
    }
}
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]
puts "eco: $added delay buffers inserted"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [dict size $touched] nets routed globally again"

# Fill the rows again and route in detail
set fill {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_supplies $supply_nets
puts "eco: detailed route done"

write_db $build/8_eco.odb
puts "eco: wrote $build/8_eco.odb"
