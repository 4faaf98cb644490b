# Legalization of a repair on a placed and routed top: only new, resized and moved cells move
#
# The placement stages legalize with a reach of 1,000 by 170 um. Run after a repair on the global
# routes, that reach let the legalizer push existing cells out of the full spine gaps: on the
# centre floorplan's first repair round, 342 cells that the repair had not touched moved more than
# 10 um, up to 53.6 um (distributor 2's gap), and 322 new cells more than 10 um, four delay cells
# about 90 um (runs/top-route-centre.rst). Cells that the repair left as they were are locked while
# the legalizer runs, and its reach is short, so that a new cell stays near the nets it repairs.

# A cell's master, place, orientation and signal nets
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

# Every cell's state, by name
proc record_cells {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [cell_state $inst]
    }
    return $state
}

# Legalize the cells that differ from `before` in master, place or orientation, with the others
# locked, within `reach` ({x y} in um). FIRM cells (the pass-through stages, placed by the
# floorplan) are locked as well when unchanged, since the legalizer moves FIRM cells. Run it
# without a fence: a fenced group whose new cell finds no site within reach is placed again as a
# whole from its region's corners, which failed on a stage flop (DPL-0017) in the centre
# floorplan's full first-stage channels (runs/top-route-centre.rst). If the locked run fails, the
# legalizer runs again with every cell free, first within `reach`, then within `fallback`; the
# returned line says which one placed the cells, and an error is raised when none does.
proc legalize_changed {before reach {fallback {1000 170}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {[dict exists $before $name] && $status in {PLACED FIRM}
            && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    set failed [catch {detailed_placement -max_displacement $reach} message]
    foreach entry $locked {
        lassign $entry inst old
        $inst setPlacementStatus $old
    }
    if {!$failed} {
        return "legalized within $reach um with [llength $locked] unchanged cells locked"
    }
    puts "legalize: within $reach um with [llength $locked] unchanged cells locked failed: $message"
    foreach free_reach [list $reach $fallback] {
        if {![catch {detailed_placement -max_displacement $free_reach} message]} {
            return "legalized within $free_reach um with every cell free, after the locked run failed"
        }
        puts "legalize: within $free_reach um with every cell free failed: $message"
    }
    return -code error "legalization failed: $message"
}
