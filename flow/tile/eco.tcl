# Tile timing and slew ECO

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/tile/final.odb"}]
set build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/tile/eco"}]
set reports $build/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]

read_kit_corners
read_db $input
kit_settings $max_routing_layer
set ::clock_tree_built 1
set block [ord::get_db_block]
puts "eco: read $input"

# Rename a tie net that still carries a scan output's name
# A netlist written from the database joins such a net to the port, so that the tie fights
# the chain's last flop. Databases stitched since the fix in flow/common/scan.tcl have none.
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename scan_out_${chain}_tie
        puts "eco: renamed tie net [$port getName] to scan_out_${chain}_tie"
    }
}

# Extract as sign-off does, with its via resistances
# The technology LEF gives vias no resistance, which hides most of the slew on long nets.
proc extract_signoff {} {
    global kit_dir
    set ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set kit {}
    foreach {name value} $ohms {
        set layer [[ord::get_db_tech] findLayer $name]
        lappend kit $name [$layer getResistance]
        $layer setResistance $value
    }
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    foreach {name value} $kit {
        [[ord::get_db_tech] findLayer $name] setResistance $value
    }
}
define_process_corner -ext_model_index 0 X

# Report slack and slew in both modes
proc report_modes {label} {
    foreach mode {shift func} {
        read_sdc constraints/dwln_tile_$mode.sdc
        set setup [sta::format_time [sta::worst_slack_cmd max] 1]
        set hold [sta::format_time [sta::worst_slack_cmd min] 1]
        set slew [sta::max_slew_violation_count]
        set cap [sta::max_capacitance_violation_count]
        puts "eco: $label $mode: setup $setup ps, hold $hold ps, $slew slew and $cap capacitance violations"
    }
}

# Record every cell and connection, to find what the repairs change
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# Time on sign-off's parasitics of the input database
# The repairs estimate the nets that they change from placement, so the sign-off
# parasitics are read after the estimate.
remove_fillers
estimate_parasitics -placement
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/tile/parasitics"}]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics/SS.spef] 1]
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
sta::set_path_divider /
report_modes before

# Repair hold in shift mode
# The shift constraints hold every input to a minimum delay of 0, so the stage read data
# needs delay that the flow, which repairs hold in the functional mode only, never added.
read_sdc_strict constraints/dwln_tile_shift.sdc
repair_timing -hold -hold_margin 5 -skip_buffer_removal
puts "eco: shift hold repaired"

# Repair slew and setup in the functional mode
read_sdc_strict constraints/dwln_tile_func.sdc
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_buffer_removal
puts "eco: functional slew, setup and hold repaired"

# Find the changed and added cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        dict set changed $name $inst
        incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

# Legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: changed cells legalized"

# Clear the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route globally again
global_route -congestion_report_file $reports/eco_congestion.rpt
puts "eco: global route done"

# Fill the rows before detailed routing, so that the router sees the decaps
set fill {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect
check_placement -verbose
puts "eco: rows filled"

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_supplies $supply_nets
puts "eco: detailed route done"

# Time the patched tile
extract_signoff
report_modes after
read_sdc_strict constraints/dwln_tile_func.sdc
report_checks -path_delay max -group_path_count 20 -format end -scenes slow > $reports/eco_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_design_area

# Write the hand-off files
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: wrote $build/final.odb, final.def and final.v"
