# Pass-through stage fence

# The channels between tiles 0/1, 4/5, 1/2, 5/6, 2/3 and 6/7, as boxes {x0 y0 x1 y1} in database units:
# the stage channels and the repeater channels between them
proc pass_channel_boxes {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dwln_tile"} {
            lappend tiles [list [$inst getName] [$inst getBBox]]
        }
    }
    set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]
    set boxes {}
    foreach {west east} {0 1 4 5 1 2 5 6 2 3 6 7} {
        set left [lindex $tiles $west]
        set right [lindex $tiles $east]
        lappend boxes [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    }
    return $boxes
}

# Fence the channels between tiles, for the stage cells, their repeaters and the taps
# already in them, so that legalization moves no other cell there. The floorplan placed the
# stage cells FIRM; repair may have added buffers to them under their stage's name. Cells
# named in keep (a dict keyed by instance) stay in the channels too, and with neighbours set, so
# does every cell that shares a signal or clock net with a stage cell: the delay cells on the stage
# flops' scan inputs and the clock tree's buffers for them.
proc fence_pass_stages {{keep {}} {neighbours 0}} {
    set block [ord::get_db_block]
    set fence [odb::dbRegion_create $block pass_channels]
    $fence setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $fence pass_stages]
    set boxes [pass_channel_boxes]
    foreach box $boxes {
        odb::dbBox_create $fence {*}$box
    }
    # Only the stage cells and the fixed cells (well taps) join; another cell that the global placer
    # has moved into a channel must leave it, since its own gap's region would otherwise clash
    # with the fence and the legalizer could place it nowhere
    set members 0
    foreach inst [$block getInsts] {
        if {![string match {u_pass_stage[12]/*} [$inst getName]] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} \
                && ![dict exists $keep [$inst getName]] && !($neighbours && [stage_neighbour $inst])} {
            continue
        }
        set box [$inst getBBox]
        foreach fence_box $boxes {
            lassign $fence_box x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "place: $members cells fenced in the stage channels"
}

# The cells that lie in the stage channels now, as a dict keyed by instance name
proc pass_channel_cells {} {
    set block [ord::get_db_block]
    set boxes [pass_channel_boxes]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach fence_box $boxes {
            lassign $fence_box x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                dict set cells [$inst getName] 1
            }
        }
    }
    return $cells
}

# Whether a cell shares a signal or clock net with a stage cell
proc stage_neighbour {inst} {
    if {[string match {u_pass_stage[12]/*} [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[string match {u_pass_stage[12]/*} [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Take the fence off again: check_placement stops with a range error on a database that keeps a group
proc drop_pass_fence {} {
    set region [[ord::get_db_block] findRegion pass_channels]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
