# Not part of the build or of CI. An ECO stage that moved clock pins between leaves, sized cells with
# a legalization inside distributor 1's full gap, and rerouted the 17 touched nets. At commit
# 012f39a it is flow/top/eco.tcl, and `make top-eco` runs it there with flow/top/eco_route.tcl. On
# the top with the mended handshake it read -55.4 ps of setup at SS on the old wires, but the final
# stage read -154.1 ps and hold -34.7 ps at SS: the rerouted net of a moved buffer (wire1597) and
# the moved clock pin of read_enable, which the step timed without parasitics on the new leaf,
# came out far worse than estimated (runs/top-eco-handshake.rst). flow/top/eco.tcl, which swaps
# threshold voltages only, took its place.
#
# Top ECO on the routed database: useful skew and cell sizing for setup on the extracted wires,
# then a detailed route of the nets whose cells changed their layout or clock leaf
#
# The route stage repairs on the global routes, and the detailed route's detours then leave setup
# misses that only the extracted wires show: on the top with the mended apply handshake, ten
# endpoints in distributor 1's gap at -128.1 ps, behind a read_enable register of drive 1 whose
# output edge took 368 ps (runs/top-route-handshake.rst). That gap is full between its tap cells,
# so this stage adds no cell: it moves clock pins between leaves and sizes cells. The detailed
# router reroutes every net that has a route guide, so the guides of the nets that the stage left
# alone are taken off before it runs; those nets keep their wires, and the router treats them as
# fixed until a violation makes it rip them up. The earlier stage that also repaired slew and hold
# with buffers touched 13,218 nets of the eighth routed top, and its detailed route did not
# converge (runs/top-route-eighth.rst); it stays in flow/top/unused.
#
# Cells whose new master has the same layout as the old one (another threshold voltage of the
# same cell) keep their place and wires: only the implant differs.

source flow/common/asap7.tcl
source flow/common/routed.tcl
source flow/common/extract.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/timing.tcl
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

proc eco_figures {tag} {
    puts [format "eco: %s: setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps at SS and %.1f ps at FF" $tag \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3] \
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

# Record each cell's master, place and nets (flow/top/legalize.tcl). The incremental global route
# keeps the router's grid in step with the resizing.
remove_fillers
set before [record_cells]
global_route -start_incremental -allow_congestion -congestion_iterations 1

# Useful skew where sizing cannot reach. A register that launches or captures one of the worst
# failing paths may move its clock pin to the leaf net of the register at the path's other end. On
# the top with the mended handshake, distributor 1's read_enable and its north and south records
# sat on leaves that part at the fourth level of the tree, so the derates on some 220 ps of
# separate branches came out of setup, while read_enable's input paths had 351 ps to spare. A move
# is tried only where the register's other side (inputs for a launching register, outputs for a
# capturing one) has 150 ps of setup slack, and it stands only if it improves the slack that it is
# for by at least 10 ps, leaves the other side at 50 ps or more, keeps the register's hold slack at
# 10 ps or more (or no worse, where it was less), and leaves the worst setup slack and the worst
# hold slack of each corner no worse than before. Path ends are read before any timing query,
# which invalidates them.
proc pin_slack {pin min_max} {
    if {[catch {get_property [get_pins $pin] slack_$min_max} slack] || $slack eq "" || ![string is double $slack]} {
        return 1e9
    }
    return $slack
}
proc worst_holds {} {
    return [list [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]]
}
# Worst slacks of a register: {setup and hold through its outputs, setup and hold at its D and SI}
proc register_slacks {inst} {
    set name [$inst getName]
    set slacks {out_max 1e9 out_min 1e9 in_max 1e9 in_min 1e9}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set side out
        } elseif {[[$iterm getMTerm] getName] in {D SI}} {
            set side in
        } else {
            continue
        }
        foreach check {max min} {
            dict set slacks ${side}_$check [expr {min([dict get $slacks ${side}_$check], [pin_slack $pin $check])}]
        }
    }
    return $slacks
}
set pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
    lappend pairs [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
# Candidate leaves: a launching register may take a capturing register's leaf, and a capturing
# register the launching one's. Launching registers are tried first.
set candidates {}
foreach side {launch capture} {
    foreach pair $pairs {
        lassign $pair start end
        # Timing names carry bare brackets, the database's names escape them
        set launch [$block findInst [string map {[ \\[ ] \\]} [file dirname $start]]]
        set capture [$block findInst [string map {[ \\[ ] \\]} [file dirname $end]]]
        if {$launch eq "NULL" || $capture eq "NULL" || [[$launch getMaster] isBlock] || [[$capture getMaster] isBlock]} {
            continue
        }
        if {[$launch findITerm CLK] eq "NULL" || [$capture findITerm CLK] eq "NULL"} {
            continue
        }
        set launch_leaf [[$launch findITerm CLK] getNet]
        set capture_leaf [[$capture findITerm CLK] getNet]
        if {$launch_leaf eq "NULL" || $capture_leaf eq "NULL" || $launch_leaf eq $capture_leaf} {
            continue
        }
        if {$side eq "launch"} {
            set key [list launch [$launch getName]]
            set leaf $capture_leaf
        } else {
            set key [list capture [$capture getName]]
            set leaf $launch_leaf
        }
        if {![dict exists $candidates $key] || [lsearch -exact [dict get $candidates $key] $leaf] < 0} {
            dict lappend candidates $key $leaf
        }
    }
}
# The slack that a move is for, and the one that it must not spend: a launching register's
# output setup against its input setup, a capturing register's input setup against its output setup
set moved_clocks {}
set clock_moves {}
dict for {key leaves} $candidates {
    lassign $key side name
    if {[lsearch -exact $moved_clocks $name] >= 0} {
        continue
    }
    set register [$block findInst $name]
    set clock_pin [$register findITerm CLK]
    set old_net [$clock_pin getNet]
    lassign [expr {$side eq "launch" ? {out in} : {in out}}] gain spend
    set present [register_slacks $register]
    if {[dict get $present ${spend}_max] < 150} {
        puts [format "eco: %s stays on %s: its %s paths have %.1f ps of setup" $name [$old_net getName] $spend [dict get $present ${spend}_max]]
        continue
    }
    set best ""
    set best_gain [expr {[dict get $present ${gain}_max] + 10}]
    set worst_before [worst_holds]
    set setup_before [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]
    foreach leaf $leaves {
        $clock_pin disconnect
        $clock_pin connect $leaf
        set after [register_slacks $register]
        lassign [worst_holds] slow fast
        set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]
        $clock_pin disconnect
        $clock_pin connect $old_net
        puts [format "eco: %s (%s) on %s: %s setup %.1f ps (%.1f before), %s setup %.1f ps, hold %.1f and %.1f ps (%.1f and %.1f), worst hold %.1f and %.1f ps, worst setup %.1f ps" \
            $name $side [$leaf getName] $gain [dict get $after ${gain}_max] [dict get $present ${gain}_max] \
            $spend [dict get $after ${spend}_max] [dict get $after out_min] [dict get $after in_min] \
            [dict get $present out_min] [dict get $present in_min] $slow $fast $setup]
        if {[dict get $after ${gain}_max] >= $best_gain && [dict get $after ${spend}_max] >= 50
            && [dict get $after out_min] >= min(10, [dict get $present out_min])
            && [dict get $after in_min] >= min(10, [dict get $present in_min])
            && $slow >= [lindex $worst_before 0] - 0.5 && $fast >= [lindex $worst_before 1] - 0.5
            && $setup >= $setup_before - 0.5} {
            set best $leaf
            set best_gain [dict get $after ${gain}_max]
        }
    }
    if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        lappend moved_clocks $name
        dict set clock_moves $name [list [$old_net getName] [$best getName]]
        puts "eco: $name moved from [$old_net getName] to [$best getName]"
    }
}
puts "eco: [llength $moved_clocks] registers moved to another leaf"
eco_figures "skewed, on the old wires"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow > $reports/eco_setup_skewed.rpt

# Cells that sizing changed, sorted by whether their new layout differs from the one recorded
# (a new master of another threshold voltage keeps the layout): {resized swapped}
proc sort_changes {recorded} {
    set db [ord::get_db]
    set resized {}
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $recorded $name]} {
            utl::error FLW 70 "ECO: new cell $name; sizing alone adds none"
        }
        set old [lindex [dict get $recorded $name] 0]
        set new [[$inst getMaster] getName]
        if {$old eq $new} {
            continue
        }
        if {[master_layout [$db findMaster $old]] eq [master_layout [$db findMaster $new]]} {
            lappend swapped $name
        } else {
            lappend resized $name
        }
    }
    if {[dict size $recorded] != [llength [[ord::get_db_block] getInsts]]} {
        utl::error FLW 71 "ECO: cells removed; sizing alone removes none"
    }
    return [list $resized $swapped]
}

# Legalize the resized cells within `reach` with every other cell locked. Returns the resized
# cells that found no place, none if all did.
proc legalize_resized {resized reach} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && [lsearch -exact $resized [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    utl::redirectStringBegin
    set failed [catch {detailed_placement -max_displacement $reach} message]
    set log [utl::redirectStringEnd]
    foreach entry $locked {
        lassign $entry inst old
        $inst setPlacementStatus $old
    }
    if {!$failed} {
        return {}
    }
    set unplaced {}
    foreach line [split $log "\n"] {
        if {[regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
            lappend unplaced $name
        }
    }
    if {$unplaced eq ""} {
        utl::error FLW 73 "ECO: legalization failed without naming its cells: $message"
    }
    return $unplaced
}

# Put every cell back to its recorded master, place and orientation
proc restore_cells {recorded} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    dict for {name state} $recorded {
        set inst [$block findInst $name]
        lassign $state master location orient
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
    }
}

# Setup repair by sizing and threshold-voltage swaps only: no buffer, no pin swap, no cloning.
# The spine gaps are full where the repaired paths run: on the top with the mended handshake, 5 of
# the 16 cells resized in distributor 1's gap found no room within 20 um with every other cell
# locked. A resized cell that finds no place within 10 um is capped: every cell goes back to its
# recorded state, the capped cell takes the strongest master of its function at the faster
# threshold voltage that is narrower than the one it failed with and stronger than its recorded one
# (or its recorded master's faster twin), and is kept from the next repair, which then sizes other
# cells.
# The drive strength in a master's name: 5p33 for x5p33
proc master_drive {name} {
    if {![regexp {x([0-9]+)(p([0-9]+))?f?_ASAP7_75t_[A-Z]+$} $name -> whole - fraction]} {
        return 0
    }
    return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

# The master to cap a cell at after it found no place as `failed`, recorded as `original`: of the
# same function and output drive type, at the faster threshold voltage, narrower than `failed`,
# and stronger than `original` (the strongest such); the faster threshold voltage of `original`
# where there is none
proc smaller_master {original failed} {
    set db [ord::get_db]
    set fallback [regsub {_ASAP7_75t_[A-Z]+$} $original _ASAP7_75t_SL]
    if {[$db findMaster $fallback] eq "NULL"} {
        set fallback $original
    }
    if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_[A-Z]+$} $original -> family drive suffix]} {
        return $fallback
    }
    set floor [master_drive $original]
    set high [[$db findMaster $failed] getWidth]
    set pins [llength [[$db findMaster $original] getMTerms]]
    set best ""
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+${suffix}_ASAP7_75t_SL\$" $name]} {
                continue
            }
            # The flow's dont-use list bars the fractional drives below 2 (flow/common/asap7.tcl)
            if {[string match *x1p* $name] || [string match *xp* $name]} {
                continue
            }
            set drive [master_drive $name]
            if {$drive > $floor && [$master getWidth] < $high && [llength [$master getMTerms]] == $pins
                && ($best eq "" || $drive > [master_drive [$best getName]])} {
                set best $master
            }
        }
    }
    if {$best eq ""} {
        return $fallback
    }
    return [$best getName]
}

set recorded $before
set caps {}
set legal 0
for {set round 1} {$round <= 6} {incr round} {
    repair_timing -setup -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
    eco_figures "round $round, sized, on the old wires"
    lassign [sort_changes $recorded] resized swapped
    set unplaced [legalize_resized $resized {10 10}]
    puts "eco: round $round: [llength $resized] cells resized, [llength $swapped] swapped to another threshold voltage, [llength $unplaced] found no place"
    if {$unplaced eq ""} {
        set legal 1
        break
    }
    # A cell that found no place is capped below the master it failed with, and kept from the next
    # repair
    set failed {}
    foreach name $unplaced {
        dict set failed $name [[[$block findInst $name] getMaster] getName]
    }
    dict for {name master} $caps {
        [$block findInst $name] setDoNotTouch 0
    }
    restore_cells $recorded
    dict for {name master} $failed {
        dict set caps $name [smaller_master [lindex [dict get $recorded $name] 0] $master]
    }
    dict for {name master} $caps {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        $inst setDoNotTouch 1
    }
}
if {!$legal} {
    utl::error FLW 72 "ECO: resized cells found no legal place after six rounds"
}
dict for {name master} $caps {
    [$block findInst $name] setDoNotTouch 0
    puts "eco: [lindex [dict get $recorded $name] 0] $name capped at $master"
}
eco_figures "sized and legalized, on the old wires"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow > $reports/eco_setup_sized.rpt


# The registers that still capture failing paths take the faster threshold voltage of their
# master, which has the same layout; repair_timing swaps the cells along a path, not the register
# at its end. A swap stands if the register's setup slack improves and the worst hold slack of
# each corner stays as it was.
set endpoint_swaps 0
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
}
foreach end $ends {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $end]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]]
    if {$twin eq "NULL" || $twin eq $master || [master_layout $twin] ne [master_layout $master]} {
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
        if {[lsearch -exact $swapped [$inst getName]] < 0} {
            lappend swapped [$inst getName]
        }
        puts [format "eco: %s takes %s: setup %.1f ps (%.1f before)" [$inst getName] [$twin getName] $new_setup $setup]
    } else {
        $inst swapMaster $master
    }
}
puts "eco: $endpoint_swaps capturing registers swapped to the faster threshold voltage"
eco_figures "sized, legalized and swapped, on the old wires"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow > $reports/eco_setup_final.rpt

# Write the changes for the routing session (flow/top/eco_route.tcl): masters, places and clock
# leaves against the recorded database, and the nets to route again, those of resized or moved
# cells and the clock leaves that gained or lost a pin. Cells with a new master of the same layout
# keep their wires. The routing runs in a session of its own on the route stage's database, since
# the extraction above takes the router's patches off the wires of this session: a detailed route
# run here after it counted 1,590,137 violations at 30% of its first round, against 147 on the
# database as written.
global_connect
check_placement -verbose
set changes [open $build/eco_changes.tcl w]
puts $changes "# ECO changes on $build/7_route.odb, written by flow/top/eco.tcl"
set touched {}
set counts {master 0 place 0 clock 0}
dict for {name state} $recorded {
    set inst [$block findInst $name]
    set now [cell_state $inst]
    lassign $state master location orient nets
    lassign $now new_master new_location new_orient new_nets
    if {$new_master ne $master} {
        puts $changes [list eco_master $name $new_master]
        dict incr counts master
    }
    if {$new_location ne $location || $new_orient ne $orient} {
        puts $changes [list eco_place $name {*}$new_location $new_orient]
        dict incr counts place
    }
    set same_layout [expr {[lsearch -exact $swapped $name] >= 0}]
    if {$new_nets ne $nets || $new_location ne $location || $new_orient ne $orient
        || ($new_master ne $master && !$same_layout)} {
        foreach net [concat $nets $new_nets] {
            dict set touched $net 1
        }
    }
}
dict for {name leaves} $clock_moves {
    puts $changes [list eco_clock $name [lindex $leaves 1]]
    foreach net $leaves {
        dict set touched $net 1
    }
    dict incr counts clock
}
foreach net [lsort [dict keys $touched]] {
    puts $changes [list eco_touch $net]
}
close $changes
puts "eco: [dict get $counts master] masters, [dict get $counts place] places and [dict get $counts clock] clock leaves changed, [dict size $touched] nets to route again; wrote $build/eco_changes.tcl"
