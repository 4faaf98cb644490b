# Top placement

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/chains.tcl
source flow/top/fence.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
set build build/top
set reports $build/reports
file mkdir $reports
set_thread_count 8

read_kit_libs SS
read_top_libs SS
read_db $build/4_scan.odb
kit_settings $max_routing_layer
read_sdc_strict constraints/dwln_top_func.sdc
set block [ord::get_db_block]

# The density-driven placer diverges here (GPL-0305): the cells start over the tiles and SRAMs, where
# nothing draws them into the narrow spine gaps. Each cell is therefore started in the gap that the
# floorplan sized for its unit, in the order that the quadratic placement gives it, and legalized.
global_placement -skip_nesterov_place
set regions {}
foreach region [$block getRegions] {
    dict set regions [$region getName] [lindex [$region getBoundaries] 0]
}
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend members [gap_of_cell $inst] [list $x $y $inst [[$inst getMaster] getArea]]
}

# Within a gap, rank the cells by x and by y and spread both ranks over the gap
dict for {gap list} $members {
    set box [dict get $regions $gap]
    set total [tcl::mathop::+ {*}[lmap item $list {lindex $item 3}]]
    foreach axis {0 1} low [list [$box xMin] [$box yMin]] span [list [expr {[$box getDX] - 1400}] [expr {[$box getDY] - 270}]] {
        set done 0.0
        foreach item [lsort -integer -index $axis $list] {
            lassign $item x y inst area
            set position [expr {int($low + $span * ($done + $area / 2) / $total)}]
            set location [$inst getLocation]
            $inst setLocation {*}[lreplace $location $axis $axis $position]
            set done [expr {$done + $area}]
        }
    }
    puts [format "place: gap %-14s %6d cells" $gap [llength $list]]
}

# Spread the cells evenly over the gaps, keeping the order that the placer gave them. A cell of
# the two centre gaps goes to the one nearer to where the placer left it; a gap filled beyond the given share of
# its rows passes the cells with the shortest detour on to the other. Every other cell stays in its
# own gap: the placer also drew gather cells to the distributor gaps next to their tiles, which
# cost 153 ps in the reorder unit's ready logic. In each gap, rank the cells by y and spread the ranks over the rows by area, then, in each
# band of about 5 um, rank them by x and spread them over the gap's width.
proc spread_in_gaps {regions members fill shared} {
    set block [ord::get_db_block]
    dict for {gap box} $regions {
        set low_y [$box yMax]
        set high_y [$box yMin]
        set area 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
                set low_y [expr {min($low_y, [$row_box yMin])}]
                set high_y [expr {max($high_y, [$row_box yMax])}]
                set area [expr {$area + double(min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])) * [$row_box dy]}]
            }
        }
        dict set rows $gap [list $low_y $high_y]
        dict set capacity $gap [expr {$fill * $area}]
        dict set load $gap 0.0
    }

    # Nearest gap in x
    set cells {}
    dict for {gap list} $members {
        foreach item $list {
            lassign $item - - inst area
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set choices {}
            foreach other [expr {$gap in $shared ? $shared : [list $gap]}] {
                set region [dict get $regions $other]
                lappend choices [list $other [expr {max(0, [$region xMin] - $x, $x - [$region xMax])}]]
            }
            set choices [lsort -integer -index 1 $choices]
            set index [llength $cells]
            lappend cells [list $inst $area $choices]
            set place($index) 0
            dict lappend assigned [lindex $choices 0 0] $index
            dict set load [lindex $choices 0 0] [expr {[dict get $load [lindex $choices 0 0]] + $area}]
        }
    }

    # Pass the overflow of a full gap on
    set passed 0
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        dict for {gap capacity_here} $capacity {
            if {[dict get $load $gap] <= $capacity_here} continue
            set candidates {}
            foreach index [dict get $assigned $gap] {
                lassign [lindex $cells $index] inst area choices
                set here [lindex $choices $place($index) 1]
                for {set next [expr {$place($index) + 1}]} {$next < [llength $choices]} {incr next} {
                    lassign [lindex $choices $next] other distance
                    if {[dict get $load $other] + $area <= [dict get $capacity $other]} {
                        lappend candidates [list $index $next [expr {$distance - $here}]]
                        break
                    }
                }
            }
            foreach candidate [lsort -integer -index 2 $candidates] {
                if {[dict get $load $gap] <= $capacity_here} break
                lassign $candidate index next
                lassign [lindex $cells $index] inst area choices
                set other [lindex $choices $next 0]
                if {[dict get $load $other] + $area > [dict get $capacity $other]} continue
                set place($index) $next
                dict set load $gap [expr {[dict get $load $gap] - $area}]
                dict set load $other [expr {[dict get $load $other] + $area}]
                dict lappend assigned $other $index
                incr changed
                incr passed
            }
            dict set assigned $gap [lmap index [dict get $assigned $gap] {expr {[lindex $cells $index 2 $place($index) 0] eq $gap ? $index : [continue]}}]
        }
        if {!$changed} break
    }
    dict for {gap capacity_here} $capacity {
        puts [format "place: gap %-14s %5d cells, %4.1f%% of its rows" $gap [llength [dict get $assigned $gap]] \
            [expr {100.0 * [dict get $load $gap] / $capacity_here * $fill}]]
    }
    puts "place: $passed cells passed on from full gaps"

    # Spread in each gap
    dict for {gap indices} $assigned {
        set box [dict get $regions $gap]
        lassign [dict get $rows $gap] low_y high_y
        set items [lmap index $indices {
            lassign [lindex $cells $index] inst area
            list {*}[$inst getLocation] $inst $area
        }]
        set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
        set span_x [expr {[$box getDX] - 1400}]
        set span_y [expr {$high_y - $low_y - 270}]
        set bands [expr {max(1, int(round($span_y / 5000.0)))}]
        set done 0.0
        set banded {}
        foreach item [lsort -integer -index 1 $items] {
            lassign $item x y inst area
            $inst setLocation $x [expr {int($low_y + $span_y * ($done + $area / 2) / $total)}]
            dict lappend banded [expr {min($bands - 1, int($bands * $done / $total))}] $item
            set done [expr {$done + $area}]
        }
        dict for {band items} $banded {
            set sum [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
            set done 0.0
            foreach item [lsort -integer -index 0 $items] {
                lassign $item x y inst area
                $inst setLocation [expr {int([$box xMin] + $span_x * ($done + $area / 2) / $sum)}] [lindex [$inst getLocation] 1]
                set done [expr {$done + $area}]
            }
        }
    }
}

# Legalize in the gaps, and shorten the wires by swaps
fence_pass_stages
detailed_placement
improve_placement
puts "place: cells legalized in the spine gaps"

# Once every cell lies legally in its gap, the Nesterov placer converges if its bins are coarse
# and its density penalty starts low, and it pulls connected cells together. Run on the placed
# top, it cut the global router's overflow from 54,837 to 30,448 tracks summed over the
# congested cells (runs/top-route-congestion.rst).
# The pass-through stages stay in their channels (FIRM).
# The placer diverges at once (GPL-0304) while the stage fence stands, so the fence comes off for it.
drop_pass_fence
global_placement -skip_initial_place -density $place_density -bin_grid_count 128 -init_density_penalty 0.0001 -pad_left 0 -pad_right 0

# The Nesterov step stops on divergence here (GPL-0324, at an overflow of 0.19) and leaves the cells
# of the centre_west gap drawn to its top, under the stream pins: after the tree stage the gap's top
# 5 um band was full and its bottom one 42% full, and the detailed router did not converge there
# (runs/top-route-second.rst). Its order and its choice of gap are kept, its density is not.
spread_in_gaps $regions $members $gap_fill {centre_west centre_east}
puts "place: cells spread evenly in their gaps, in the placer's order"
fence_pass_stages
detailed_placement -max_displacement {1000 170}

# The legalizer can leave a few overlaps in a full gap (12 among the feeder's registers once the
# feeder lost its skid multiplexers); a second legalization without the reach limit mends them.
# improve_placement is left out here: its swaps drew the feeder back under the stream pins, and the
# top 5 um of centre_west came out 86% full against 65% for the gap.
detailed_placement
puts "place: cells spread by the Nesterov placer and legalized again"

# Stitch the chains by location, ahead of the first tile's chains, with a lockup latch at each
# crossing from tile to tile
top_scan_stitch 8
tile_lockups 8

# The pass-through nets cross tiles, where no buffer can stand: the floorplan sized their drivers.
# The flops' own outputs stay free, so that repair may buffer the scan chain that leaves them.
set bus_nets 0
foreach inst [$block getInsts] {
    if {![string match {u_pass_stage[12]/*} [$inst getName]]} {
        continue
    }
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {($flop && $pin eq "D") || (!$flop && [$iterm isOutputSignal])} {
            $net setDoNotTouch 1
            incr bus_nets
        }
    }
}
puts "place: $bus_nets pass-through nets kept as they are"

# Repair slew, capacitance and fanout. A buffer that lands over a tile moves out to the spine,
# up to half a tile row away, further than the legalizer's default reach. Lift the case analysis
# on scan_en for the repair, which leaves a constant net unbuffered, and scan_en reaches every flop.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1000 170}
puts "place: design repaired"

# Setup is repaired after the clock tree, once the port budgets follow it: at this stage the worst
# paths are ones that sizing cannot mend, and repair_timing ran for over 45 minutes without result.
# optimize_mirroring is left out, since it stops on the stage fence with a range error.
drop_pass_fence
check_placement -verbose
puts "place: placement legal"

# Report timing at SS
report_checks -path_delay max -group_path_count 2000 -slack_max 0 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

check_top_constrained

# Stop on an illegal macro or an open supply
check_macros
check_supplies $supply_nets

write_db $build/5_place.odb
write_def $build/5_place.def
puts "place: wrote $build/5_place.odb"
