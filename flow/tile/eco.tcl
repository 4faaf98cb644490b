# Tile ECO on the routed database: slew and hold repair on the extracted wires, then
# an incremental route of the nets that the repair touched
#
# The routing stage repairs on global routes. On the extracted wires sign-off still saw one net
# over the slew limit and three scan hops short of hold at the fast corner, so this stage times
# the routed tile as sign-off does and repairs what is left.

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

# Time the routed tile on its extracted wires
extract_annotated $build/eco_extracted.spef
read_sdc_strict constraints/dwln_tile_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "eco: timed on extracted wires"

# Record each cell's master, place and nets, to find what the repair touches
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# Slew and capacitance with a 20% margin, then hold with the delay cells at a 10 ps margin in
# both modes. Flat timing across the hierarchy reads hold inside a tile a few picoseconds worse
# than the tile alone, which the margin covers.
repair_design -slew_margin 20 -cap_margin 10
free_delay_cells
repair_timing -hold -hold_margin 10
repair_shift_hold constraints/dwln_tile_shift.sdc constraints/dwln_tile_func.sdc 10
puts "eco: repaired"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# Nets to route again: those of new, resized, moved or removed cells
set touched {}
set added 0
set changed 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        foreach net [lindex $state 3] {
            dict set touched $net 1
        }
        incr changed
    } elseif {[cell_state $inst] ne $state} {
        foreach net [concat [lindex $state 3] [lindex [cell_state $inst] 3]] {
            dict set touched $net 1
        }
        incr changed
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach net [lindex [cell_state $inst] 3] {
            dict set touched $net 1
        }
        incr added
    }
}
puts "eco: $added cells added, $changed changed or removed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: touched nets routed globally"

# Take up every signal wire and keep the guides. The detailed router reroutes every net that has a
# guide, and with the old wires still in place its first pass on this tile ended with 432,634
# violations; from the guides alone it routes as the routing stage did.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires taken up"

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
