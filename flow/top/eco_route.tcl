# Top ECO, routing session: the changes that flow/top/eco.tcl chose, put into the route stage's
# database as written, and a detailed route of the nets that they touch, if any
#
# The nets that the changes leave alone keep their wires and lose their route guides: the detailed
# router reroutes every net that has a guide, and treats the others as fixed until a violation
# makes it rip them up.

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set build build/top
set reports $build/reports
file mkdir $reports
set_thread_count 8

read_kit_corners
read_top_corners
read_db $build/7_route.odb
kit_settings $max_routing_layer
global_route_settings
set block [ord::get_db_block]
set db [ord::get_db]

# The change file's commands
proc eco_find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 80 "ECO: no cell $name in the routed database"
    }
    return $inst
}
proc eco_master {name master} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        utl::error FLW 81 "ECO: no master $master"
    }
    [eco_find $name] swapMaster $found
}
proc eco_place {name x y orient} {
    set inst [eco_find $name]
    $inst setOrient $orient
    $inst setLocation $x $y
}
proc eco_clock {name leaf} {
    set net [[ord::get_db_block] findNet $leaf]
    if {$net eq "NULL"} {
        utl::error FLW 82 "ECO: no net $leaf"
    }
    set pin [[eco_find $name] findITerm CLK]
    $pin disconnect
    $pin connect $net
}
set touched {}
proc eco_touch {net} {
    global touched
    dict set touched $net 1
}

# Read the change file: its commands run once the session is ready for them
set operations {}
set file [open $build/eco_changes.tcl]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "eco_touch"} {
        eco_touch [lindex $line 1]
    } elseif {[lindex $line 0] in {eco_master eco_place eco_clock}} {
        lappend operations $line
    } else {
        utl::error FLW 84 "ECO: unknown change: $line"
    }
}
close $file

# New masters of the same layout alone: no wire changes. The incremental global route feeds the
# router's callbacks while masters change; it is never ended, so no net is routed again.
if {[dict size $touched] == 0} {
    global_route -start_incremental -allow_congestion -congestion_iterations 1
    foreach operation $operations {
        if {[lindex $operation 0] ne "eco_master"} {
            utl::error FLW 85 "ECO: $operation needs a net routed again, and the change file names none"
        }
        {*}$operation
    }
    check_placement -verbose
    check_supplies $supply_nets
    puts "eco: [llength $operations] new masters of the same layout put in; no net routed again"
    write_db $build/8_eco.odb
    puts "eco: wrote $build/8_eco.odb"
    exit
}

# Put the changes in, with the fill out of the rows and the global router following them
remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 1
foreach operation $operations {
    {*}$operation
}
global_connect
check_placement -verbose
puts "eco: [llength $operations] changes put in, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/eco_congestion.rpt
puts "eco: touched nets routed globally"

# Take up the wires of the touched nets, where the global router left any; the others lose their
# guides and keep their wires
set destroyed 0
set kept 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        if {[llength [$net getGuides]] > 0} {
            incr guided
        }
    } else {
        $net clearGuides
        $net clearTracks
        incr kept
    }
}
puts "eco: $destroyed wires taken up, $guided touched nets with guides, $kept nets keep their wires without guides"
if {$guided == 0} {
    utl::error FLW 83 "ECO: no touched net has a route guide"
}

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
set eco_rounds [expr {[info exists ::env(TOP_ECO_ITERATIONS)] ? $::env(TOP_ECO_ITERATIONS) : 10}]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_rounds
check_supplies $supply_nets
puts "eco: detailed route done"

write_db $build/8_eco.odb
puts "eco: wrote $build/8_eco.odb"
