# Stage checks shared by both levels

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_sdc_strict {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING} $log]
    if {$warnings > 0} {
        utl::error FLW 1 "$file gave $warnings warnings"
    }
    puts "check: $file read without warnings"
}

# Stop on an unconstrained endpoint or any other gap that check_setup finds
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        utl::error FLW 2 "check_setup is not clean"
    }
    puts "check: every endpoint is constrained"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set bad 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is not fixed"
            incr bad
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr bad
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                puts "check: macros $name and [$other getName] overlap"
                incr bad
            }
        }
    }
    if {$bad > 0} {
        utl::error FLW 3 "$bad macro faults"
    }
    puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin without a supply net, or a grid that leaves cells unconnected
proc check_supplies {nets} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 10} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 4 "$open supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin on the grid"
}
