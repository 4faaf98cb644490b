# Top ECO on the routed database: setup repair by threshold-voltage swaps on the extracted wires
#
# The route stage repairs on the global routes, and the detailed route's detours then leave setup
# misses that only the extracted wires show: on the top with the mended apply handshake, ten
# endpoints in distributor 1's gap at -128.1 ps (runs/top-route-handshake.rst). That gap is full
# between its tap cells, so no cell there can grow, and a stage that moved clock pins and sized
# cells, with a detailed route of the touched nets, came out at -154.1 ps on the extracted routes
# (runs/top-eco-handshake.rst; flow/top/unused/eco_skew_size.tcl). This stage changes only
# masters for their faster threshold voltage, which have the same size and pins: every wire and
# place stays as routed, and the timing on the extracted wires stays true.
#
# It writes the new masters as a command file; flow/top/eco_route.tcl puts them into the route
# stage's database as written, since the extraction here takes the router's patches off this
# session's wires.

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
set build build/top
set reports $build/reports
file mkdir $reports
set_thread_count 8

read_kit_corners
read_top_corners
read_db $build/7_route.odb
kit_settings $max_routing_layer
global_route_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_figures {tag} {
    puts [format "eco: %s: setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps at SS and %.1f ps at FF" $tag \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]]
}
proc worst_holds {} {
    return [list [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]]
}

# Time the routed top on its extracted wires
extract_annotated $build/eco_extracted.spef
read_sdc_strict constraints/dwln_top_func.sdc
set_propagated_clock [all_clocks]
eco_figures "extracted wires"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow > $reports/eco_setup_before.rpt

# The layout of a master: its size and every pin's shapes
proc master_layout {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
}

# The faster threshold voltage of a master with the same layout, or none
proc fast_twin {master} {
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]]
    if {$twin eq "NULL" || $twin eq $master || [master_layout $twin] ne [master_layout $master]} {
        return ""
    }
    return $twin
}

# Record every cell's master. The incremental global route keeps the router's callbacks fed while
# masters change; it is never ended, so no wire is touched.
set recorded {}
foreach inst [$block getInsts] {
    dict set recorded [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion -congestion_iterations 1

# Setup repair by sizing and threshold-voltage swaps (no buffer, no pin swap, no cloning), in
# rounds. A cell that the repair gives a master of another layout goes back to its recorded
# master's faster twin (or to its recorded master) and is kept from the next round, until a round
# changes no layout.
set kept {}
for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $recorded $name]} {
            utl::error FLW 70 "ECO: new cell $name; the stage adds none"
        }
        set old [$db findMaster [dict get $recorded $name]]
        set new [$inst getMaster]
        if {$new eq $old || [master_layout $new] eq [master_layout $old]} {
            continue
        }
        set twin [fast_twin $old]
        $inst swapMaster [expr {$twin eq "" ? $old : $twin}]
        $inst setDoNotTouch 1
        lappend kept $inst
        incr resized
    }
    eco_figures "round $round, $resized cells kept from another layout"
    if {$resized == 0} {
        break
    }
}
if {$resized != 0} {
    utl::error FLW 72 "ECO: the repair still changed layouts after eight rounds"
}
foreach inst $kept {
    $inst setDoNotTouch 0
}

# The registers that still capture failing paths take their faster twin; repair_timing swaps the
# cells along a path, not the register at its end. A swap stands if the register's setup slack
# improves and the worst hold slack of each corner stays as it was.
proc pin_slack {pin min_max} {
    if {[catch {get_property [get_pins $pin] slack_$min_max} slack] || $slack eq "" || ![string is double $slack]} {
        return 1e9
    }
    return $slack
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
}
set endpoint_swaps 0
foreach end $ends {
    # Timing names carry bare brackets, the database's names escape them
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $end]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set master [$inst getMaster]
    set twin [fast_twin $master]
    if {$twin eq ""} {
        continue
    }
    set pin [$inst getName]/[file tail $end]
    set setup [pin_slack $pin max]
    set holds [worst_holds]
    $inst swapMaster $twin
    set new_setup [pin_slack $pin max]
    lassign [worst_holds] slow fast
    if {$new_setup > $setup && $slow >= [lindex $holds 0] - 0.5 && $fast >= [lindex $holds 1] - 0.5} {
        incr endpoint_swaps
        puts [format "eco: %s takes %s: setup %.1f ps (%.1f before)" [$inst getName] [$twin getName] $new_setup $setup]
    } else {
        $inst swapMaster $master
    }
}
puts "eco: $endpoint_swaps capturing registers swapped to the faster threshold voltage"
eco_figures "swapped"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow > $reports/eco_setup_final.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -scenes slow > $reports/eco_setup_paths.rpt

# Write the new masters for the routing session (flow/top/eco_route.tcl)
set changes [open $build/eco_changes.tcl w]
puts $changes "# ECO changes on $build/7_route.odb, written by flow/top/eco.tcl"
set count 0
dict for {name master} $recorded {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        if {[master_layout [$db findMaster $now]] ne [master_layout [$db findMaster $master]]} {
            utl::error FLW 73 "ECO: $name changed its layout ($master to $now)"
        }
        puts $changes [list eco_master $name $now]
        incr count
    }
}
close $changes
puts "eco: $count cells swapped to the faster threshold voltage; wrote $build/eco_changes.tcl"
