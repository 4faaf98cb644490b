# Not part of the build or of CI. The top's earlier ECO stage: slew, setup and hold repair with
# buffers on the extracted wires of a routed top. At commit 38a4cf3 it is flow/top/eco.tcl, and
# `make top-eco` runs it there. An earlier form of it (commit 4f55ca1) ran on a copy of the eighth
# routed top, put in 2,111 cells, touched 13,218 nets, and its detailed route did not converge
# (runs/top-route-eighth.rst); this form has not run to its end. flow/top/eco.tcl, which repairs
# setup by sizing alone, took its place.
#
# Top ECO on the routed database: slew, capacitance, setup and hold repair on the extracted wires,
# then an incremental route of the nets that the repair touched
#
# The routing stage repairs on the global routes with margins (flow/top/route.tcl), and the detailed
# route's detours then leave what the extracted wires show: on the first routed top 1,705 pins over
# the slew limit and setup and hold misses that the tree stage had not seen (runs/top-route-second.rst).
# This stage times the routed top on its extracted wires, as the final stage does, and repairs what
# it finds. Untouched nets keep their wires.

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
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
file mkdir $reports
set_thread_count 8

read_kit_corners
read_top_corners
read_db $build/7_route.odb
kit_settings $max_routing_layer
global_route_settings
set ::clock_tree_built 1
set block [ord::get_db_block]

# Time the routed top on its extracted wires
extract_annotated $build/eco_extracted.spef
read_sdc_strict constraints/dwln_top_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt
puts "eco: timed on extracted wires"

# Record each cell's master, place and nets (flow/top/legalize.tcl), to find what the repair touches
remove_fillers
set before [record_cells]
# One congestion round an update: without it the router's default of 50 runs at every change
# while overflow is left (flow/top/route.tcl)
global_route -start_incremental -allow_congestion -congestion_iterations 1

# Slew and capacitance with a 20% margin, setup, then hold with the delay cells at a 10 ps margin
# in both modes. Scan enable's case analysis comes off for the slew repair, as at placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
puts "eco: slew and capacitance repaired"
# No buffer removal, as on the global routes (flow/top/route.tcl): it would take the port buffers out
repair_timing -setup -skip_pin_swap -skip_buffer_removal
puts "eco: setup repaired"
free_delay_cells
set freed [free_input_port_nets]
# The input ports' nets that run to a port buffer are kept, so that the delay cells go in behind
# the buffer, at the load, and not on the wire from the pin over a tile (flow/top/route.tcl)
set port_nets [keep_buffered_port_nets]
repair_timing -hold -hold_margin 10
repair_shift_hold constraints/dwln_top_shift.sdc constraints/dwln_top_func.sdc 10
set mended [mend_hold_endpoints 3 -global_routing]
puts "eco: $mended delay cells put in by hand where repair left hold misses"
foreach net $port_nets {
    $net setDoNotTouch 0
}
keep_input_port_nets $freed
report_worst_slack -min -digits 1
puts "eco: hold repaired"

# Legalize new, resized and moved cells only, with the others locked (flow/top/legalize.tcl).
# The stage channels are not fenced here: every cell already in them is locked, so no other cell
# can take their place, and a fenced group whose new cell finds no site is placed again as a whole
# from its region's corners. On the centre floorplan's route stage, with the first stage's channels
# 88 to 90% full, that made both short-reach legalizations fail (runs/top-route-centre.rst).
# The tree stage's delay cells on the input ports stay where they are: moved to their loads again
# (move_port_delay_cells), 2,209 of them were legalized again on the centre floorplan's route
# stage, some 110 um away.
puts "eco: [legalize_changed $before {40 80}]"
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
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/eco_congestion.rpt
puts "eco: touched nets routed globally"

# Take up the wires of the touched nets; the others keep theirs
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires taken up"

# Fill the rows again and route in detail. TOP_ECO_ITERATIONS bounds the router's rounds.
set fill {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose
set eco_rounds [expr {[info exists ::env(TOP_ECO_ITERATIONS)] ? $::env(TOP_ECO_ITERATIONS) : 20}]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_rounds
check_supplies $supply_nets
puts "eco: detailed route done"

write_db $build/8_eco.odb
puts "eco: wrote $build/8_eco.odb"
