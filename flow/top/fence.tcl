# Pass-through stage fence

# Fence the stage channels, between tiles 0/1, 4/5, 2/3 and 6/7, for the stage cells and the taps
# already in them, so that legalization moves no other cell there. The floorplan placed the
# stage cells FIRM; repair may have added buffers to them under their stage's name.
proc fence_pass_stages {} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dwln_tile"} {
            lappend tiles [list [$inst getName] [$inst getBBox]]
        }
    }
    set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]
    set fence [odb::dbRegion_create $block pass_channels]
    $fence setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $fence pass_stages]
    set boxes {}
    foreach {west east} {0 1 4 5 2 3 6 7} {
        set left [lindex $tiles $west]
        set right [lindex $tiles $east]
        set box [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
        odb::dbBox_create $fence {*}$box
        lappend boxes $box
    }
    # Only the stage cells and the fixed cells (well taps) join; another cell that the global placer
    # has moved into a channel must leave it, since its own gap's region would otherwise clash
    # with the fence and the legalizer could place it nowhere
    set members 0
    foreach inst [$block getInsts] {
        if {![string match {u_pass_stage[12]/*} [$inst getName]] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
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

# Take the fence off again: check_placement stops with a range error on a database that keeps a group
proc drop_pass_fence {} {
    set region [[ord::get_db_block] findRegion pass_channels]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
