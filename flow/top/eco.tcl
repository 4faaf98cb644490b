# Top ECO on the routed database: setup repair by threshold-voltage swaps on the extracted wires
#
# The route stage repairs on the global routes, and the detailed route's detours then leave setup
# misses that only the extracted wires show: on the top with the mended apply handshake, ten
# endpoints in distributor 1's gap at -128.1 ps (runs/top-route-handshake.rst). That gap is full
# between its tap cells, so no cell there can grow, and a stage that moved clock pins and sized
# cells, with a detailed route of the touched nets, came out at -154.1 ps on the extracted routes
# (runs/top-eco-handshake.rst; flow/top/unused/eco_skew_size.tcl). This stage changes only
# masters for their faster threshold voltage, which have the same size and pins: every wire and
# place stays as routed, and the timing on the extracted wires stays true. It swaps cells on the
# failing paths (sizing rounds), clock buffers on the branches that launch them (useful skew), and
# the registers that capture them; then, for hold, clock cells on the branches that capture the
# hold misses; then setup again in finer steps, with hold kept where it stands, the drivers of
# pins over the slew limit, and hold once more.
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

# Useful skew by threshold voltage. The failing paths' launching registers sit on later branches
# of the tree than their capturing records: on the top with the mended apply handshake,
# cfg_groups[0] is clocked at 634.7 ps at SS and south_record[0] at 589.4 ps. A clock buffer on the
# branch of a failing path's launching register takes its faster twin, which has the same layout,
# so that branch's registers are clocked earlier; the tree, its wires and every place stay. A swap
# stands if it raises the worst setup slack at SS by 0.5 ps or more, or keeps it within 0.1 ps and
# raises the total by 1 ps or more, while the worst hold slack of each corner and the worst setup
# slack at FF stay as they were (within 0.5 ps, or at or above zero). Passes repeat while one
# stands, since each changes which paths fail, and so do rounds of passes and capturing-register
# swaps (below).
proc pin_slack {pin min_max} {
    if {[catch {get_property [get_pins $pin] slack_$min_max} slack] || $slack eq "" || ![string is double $slack]} {
        return 1e9
    }
    return $slack
}
proc scene_figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] \
        [sta::worst_slack_scene $fast max] [sta::worst_slack_scene $slow min] [sta::worst_slack_scene $fast min]]
}
proc instance_of_pin {pin} {
    # Timing names carry bare brackets, the database's names escape them
    return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
}

# The clock cells from a register's clock pin up to the clock's root, leaf first
proc clock_branch {inst} {
    set cells {}
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || $driver in $cells} {
            break
        }
        lappend cells $driver
        # A buffer or inverter has one input; a clock gate is followed through its clock pin
        set inputs {}
        foreach term [$driver getITerms] {
            set input [$term getNet]
            if {[$term isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend inputs $term
            }
        }
        set net "NULL"
        foreach term $inputs {
            if {[llength $inputs] == 1 || [[$term getMTerm] getName] eq "CLK"} {
                set net [$term getNet]
            }
        }
    }
    return $cells
}

# One pass over the clock cells on the branches of the 30 worst failing paths' launching
# registers; returns how many swaps stood
proc clock_pass {} {
    global clock_swaps tolerance
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max -1.0 -scenes slow] {
        set start [instance_of_pin [get_full_name [get_property $path_end startpoint]]]
        if {$start eq "NULL" || [[$start getMaster] isBlock]} {
            continue
        }
        foreach cell [clock_branch $start] {
            if {$cell ni $candidates && [fast_twin [$cell getMaster]] ne ""} {
                lappend candidates $cell
            }
        }
    }
    set stood 0
    foreach cell $candidates {
        set master [$cell getMaster]
        lassign [scene_figures] setup total fast_setup slow_hold fast_hold
        $cell swapMaster [fast_twin $master]
        lassign [scene_figures] new_setup new_total new_fast_setup new_slow_hold new_fast_hold
        set gain [expr {$new_setup >= $setup + $tolerance || ($new_setup >= $setup - $tolerance / 5 && $new_total >= $total + 2 * $tolerance)}]
        set kept [expr {($new_slow_hold >= $slow_hold - $tolerance || $new_slow_hold >= 0) \
            && ($new_fast_hold >= $fast_hold - $tolerance || $new_fast_hold >= 0) \
            && ($new_fast_setup >= $fast_setup - $tolerance || $new_fast_setup >= 0)}]
        if {$gain && $kept} {
            lappend clock_swaps [$cell getName]
            incr stood
            puts [format "eco: clock cell %s takes %s: setup %.1f ps at SS (%.1f before)" [$cell getName] \
                [[$cell getMaster] getName] [sta::format_time $new_setup 3] [sta::format_time $setup 3]]
        } else {
            $cell swapMaster $master
        }
    }
    return $stood
}

# The registers that capture the 30 worst failing paths take their faster twin; repair_timing swaps
# the cells along a path, not the register at its end. A swap stands if the register's setup slack
# improves and the worst hold slack of each corner stays as it was. Returns how many stood.
proc capture_swaps {} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set stood 0
    foreach end $ends {
        set inst [instance_of_pin $end]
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
            incr stood
            puts [format "eco: %s takes %s: setup %.1f ps (%.1f before)" [$inst getName] [$twin getName] $new_setup $setup]
        } else {
            $inst swapMaster $master
        }
    }
    return $stood
}

# Clock passes until one finds no swap, then the capturing registers, in rounds until a round
# changes nothing
set clock_swaps {}
set tolerance [sta::time_ui_sta 0.5]
set endpoint_swaps 0
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set stood [clock_pass]
        eco_figures "round $round, clock pass $pass, $stood clock cells swapped"
        incr changed $stood
        if {$stood == 0} {
            break
        }
    }
    set stood [capture_swaps]
    incr endpoint_swaps $stood
    incr changed $stood
    eco_figures "round $round, $stood capturing registers swapped"
    if {$changed == 0} {
        break
    }
}
puts "eco: [llength $clock_swaps] clock cells and $endpoint_swaps capturing registers swapped to the faster threshold voltage"
eco_figures "swapped"

# Hold by the same means. A register clocked earlier holds its data longer: a clock cell on the
# branch of one of the 100 worst hold misses' capturing registers at FF takes its faster twin if
# the total hold slack of both corners rises by 1 ps or more while the worst setup slack at SS and
# the worst hold slack of each corner stay (within 0.05 ps) and setup at FF stays at or above zero
# (or as it was). Passes repeat while one swap stands. The setup step's clock swaps launch their
# branches earlier, and on the top with the mended apply handshake they left 52 endpoints missing
# hold at FF where 45 had (runs/top-eco-handshake.rst).
proc hold_totals {} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene fast] min] \
        + [sta::total_negative_slack_scene_cmd [sta::find_scene slow] min]}]
}
# Runs the hold passes; label names them in the log
proc hold_passes {label} {
    global hold_swaps small tolerance
    for {set pass 1} {$pass <= 6} {incr pass} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max -1.0 -scenes fast] {
            set end [instance_of_pin [get_full_name [get_property $path_end endpoint]]]
            if {$end eq "NULL" || [[$end getMaster] isBlock]} {
                continue
            }
            foreach cell [clock_branch $end] {
                if {$cell ni $candidates && [fast_twin [$cell getMaster]] ne ""} {
                    lappend candidates $cell
                }
            }
        }
        set stood 0
        foreach cell $candidates {
            set master [$cell getMaster]
            lassign [scene_figures] setup - fast_setup slow_hold fast_hold
            set totals [hold_totals]
            $cell swapMaster [fast_twin $master]
            lassign [scene_figures] new_setup - new_fast_setup new_slow_hold new_fast_hold
            set new_totals [hold_totals]
            if {$new_totals >= $totals + 2 * $tolerance && $new_setup >= $setup - $small \
                    && $new_slow_hold >= $slow_hold - $small && $new_fast_hold >= $fast_hold - $small \
                    && ($new_fast_setup >= 0 || $new_fast_setup >= $fast_setup - $small)} {
                lappend hold_swaps [$cell getName]
                incr stood
                puts [format "eco: clock cell %s takes %s: hold %.1f ps at FF, total %.1f ps (%.1f before)" [$cell getName] \
                    [[$cell getMaster] getName] [sta::format_time $new_fast_hold 3] [sta::format_time $new_totals 3] [sta::format_time $totals 3]]
            } else {
                $cell swapMaster $master
            }
        }
        eco_figures "$label pass $pass, $stood clock cells swapped"
        if {$stood == 0} {
            break
        }
    }
}
set hold_swaps {}
set small [sta::time_ui_sta 0.05]
hold_passes "hold"
puts "eco: [llength $hold_swaps] clock cells swapped to the faster threshold voltage for hold"

# Setup again, in finer steps, once hold is settled. The passes above draw their candidates from
# each failing endpoint's worst path only and keep a swap for 0.5 ps or more, so a branch that
# launches an endpoint's second or third path never comes up, and a swap that gains 0.45 ps is
# undone. On the top after 21 route rounds, south_record[0] of distributor 1 missed by 54.5 ps
# from cfg_groups[0], and by 54.1 ps from pending[0] once cfg_groups[0]'s branch was faster; that
# branch's 0.45 ps was undone and pending[0]'s branch was never tried. Here the candidates are the
# clock cells on the launching branches of up to five paths to each of the 200 worst failing
# endpoints at SS. A swap stands if the worst setup slack at SS rises by 0.1 ps or more, or holds
# within 0.02 ps while the total rises by 1 ps or more, and if neither corner's worst hold slack nor
# the worst setup slack at FF falls below its value when these passes began (or below zero, where
# it was positive). Passes repeat while one stands.
set fine_step [sta::time_ui_sta 0.1]
set fine_total_step [sta::time_ui_sta 1.0]
set fine_even [sta::time_ui_sta 0.02]
lassign [scene_figures] - - fine_fast_setup fine_slow_hold fine_fast_hold
set fine_floors [list [expr {min(0.0, $fine_fast_setup)}] [expr {min(0.0, $fine_slow_hold)}] [expr {min(0.0, $fine_fast_hold)}]]
set fine_swaps {}
for {set pass 1} {$pass <= 8} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 5 -unique_paths_to_endpoint \
            -slack_max -1.0 -scenes slow] {
        set start [instance_of_pin [get_full_name [get_property $path_end startpoint]]]
        if {$start eq "NULL" || [[$start getMaster] isBlock]} {
            continue
        }
        foreach cell [clock_branch $start] {
            if {$cell ni $candidates && [fast_twin [$cell getMaster]] ne ""} {
                lappend candidates $cell
            }
        }
    }
    set stood 0
    foreach cell $candidates {
        set master [$cell getMaster]
        lassign [scene_figures] setup total
        $cell swapMaster [fast_twin $master]
        lassign [scene_figures] new_setup new_total new_fast_setup new_slow_hold new_fast_hold
        set gain [expr {$new_setup >= $setup + $fine_step || ($new_setup >= $setup - $fine_even && $new_total >= $total + $fine_total_step)}]
        lassign $fine_floors floor_fast_setup floor_slow_hold floor_fast_hold
        set kept [expr {$new_fast_setup >= $floor_fast_setup && $new_slow_hold >= $floor_slow_hold && $new_fast_hold >= $floor_fast_hold}]
        if {$gain && $kept} {
            lappend fine_swaps [$cell getName]
            incr stood
            puts [format "eco: clock cell %s takes %s: setup %.1f ps at SS (%.1f before)" [$cell getName] \
                [[$cell getMaster] getName] [sta::format_time $new_setup 3] [sta::format_time $setup 3]]
        } else {
            $cell swapMaster $master
        }
    }
    eco_figures "fine pass $pass, [llength $candidates] candidates, $stood clock cells swapped"
    if {$stood == 0} {
        break
    }
}
puts "eco: [llength $fine_swaps] clock cells swapped to the faster threshold voltage in the fine passes"

# Slew by the same means. The detailed route's detours leave pins over the transition limits
# (Liberty's 320 ps, and 80 ps at a tile's data inputs) that no repair on the global routes saw: on
# the top after 21 route rounds, 99 at SS and 20 at TT. The driver of each such pin at SS takes its
# faster twin, whose stronger output makes the edge sharper, if the count of pins over the limit
# at SS does not rise and either falls or the pins' total excess over their limits at SS falls by
# 0.5 ps or more (a pin still over at SS may so come under at TT, which this session does not
# time), while the worst setup slack at SS holds within 0.02 ps, neither corner's worst hold slack
# falls below its value when this pass began (or below zero, where it was positive), and neither
# corner's total hold slack falls by more than 0.02 ps. One pass, in the order of the report.
# The pins over their slew limit at a scene, and their total excess in ps
proc slew_report {scene} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scene $scene
    set text [utl::redirectStringEnd]
    set pins {}
    set excess 0.0
    set lines 0
    foreach line [split $text "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            incr lines
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
                lappend pins $pin
                set excess [expr {$excess - $slack}]
            }
        }
    }
    if {$lines != [llength $pins]} {
        utl::error FLW 74 "ECO: [expr {$lines - [llength $pins]}] lines of the slew report not read"
    }
    return [list $pins $excess]
}
proc slew_misses {scene} {
    return [lindex [slew_report $scene] 0]
}
proc hold_totals_by_corner {} {
    return [list [sta::total_negative_slack_scene_cmd [sta::find_scene slow] min] \
        [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
}
set slew_before [llength [slew_misses slow]]
set drivers {}
foreach pin [slew_misses slow] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
        set inst [instance_of_pin [get_full_name $driver]]
        if {$inst ne "NULL" && $inst ni $drivers} {
            lappend drivers $inst
        }
    }
}
set slew_floors [list [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene slow] min])}] \
    [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene fast] min])}]]
set slew_swaps {}
foreach inst $drivers {
    set master [$inst getMaster]
    set twin [fast_twin $master]
    if {$twin eq "" || [$master isBlock]} {
        continue
    }
    lassign [slew_report slow] pins excess
    set misses [llength $pins]
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    lassign [hold_totals_by_corner] slow_total fast_total
    $inst swapMaster $twin
    lassign [slew_report slow] pins new_excess
    set new_misses [llength $pins]
    lassign [hold_totals_by_corner] new_slow_total new_fast_total
    if {$new_misses <= $misses && ($new_misses < $misses || $new_excess <= $excess - 0.5) \
            && [sta::worst_slack_scene [sta::find_scene slow] max] >= $setup - $fine_even \
            && [sta::worst_slack_scene [sta::find_scene slow] min] >= [lindex $slew_floors 0] \
            && [sta::worst_slack_scene [sta::find_scene fast] min] >= [lindex $slew_floors 1] \
            && $new_slow_total >= $slow_total - $fine_even && $new_fast_total >= $fast_total - $fine_even} {
        lappend slew_swaps [$inst getName]
        puts [format "eco: %s takes %s: %d pins over the slew limit at SS, %.1f ps over in all (%d, %.1f ps before)" \
            [$inst getName] [$twin getName] $new_misses $new_excess $misses $excess]
    } else {
        $inst swapMaster $master
    }
}
puts [format "eco: %d drivers swapped to the faster threshold voltage for slew: %d pins over the limit at SS (%d before), %d at FF" \
    [llength $slew_swaps] [llength [slew_misses slow]] $slew_before [llength [slew_misses fast]]]
eco_figures "slew pass"

# The fine passes hold the worst hold slack of each corner, not the others: on the top after 21
# route rounds they took the endpoints missing hold at FF from 7 to 8 at the same worst slack. The
# hold passes run again on the branches that capture the misses, after the slew pass.
set fine_hold_start [llength $hold_swaps]
hold_passes "second hold"
puts "eco: [expr {[llength $hold_swaps] - $fine_hold_start}] clock cells swapped to the faster threshold voltage for hold after the fine passes"
report_checks -path_delay min -group_path_count 20 -format end -scenes fast > $reports/eco_hold_fast.rpt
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
