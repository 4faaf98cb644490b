# Scan flop swap and chain stitching

# Swap every DFFHQN for the SDFH of the same drive and flavor, with its enable on the scan enable port
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$master eq "NULL"} {
            utl::error FLW 20 "no scan flop for [$inst getName]"
        }

        # Keep the name, place and connections
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
    }
    global_connect
    puts "scan: [llength $flops] flops swapped to SDFH"
    return [llength $flops]
}

# Stitch every scan flop into chains by location: equal vertical strips from west to east.
# Within a strip the flops of one clock net follow each other, each net walked row by row
# from the south in alternating directions, and the nets in the order of their mean row.
proc scan_stitch {chains in_port out_port} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set clock [[[$inst findITerm CLK] getNet] getName]
            lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] / $row_height}] $clock $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

        # Group the strip by clock net, so that neighbours in the chain share a branch of the tree
        set nets {}
        foreach flop $strip {
            dict lappend nets [lindex $flop 2] $flop
        }
        set groups {}
        dict for {net members} $nets {
            set rows 0
            foreach flop $members {
                incr rows [lindex $flop 1]
            }
            lappend groups [list [expr {double($rows) / [llength $members]}] $members]
        }

        # Walk each group in a serpentine (lsort is stable)
        set order {}
        foreach group [lsort -real -index 0 $groups] {
            set walk {}
            foreach flop [lindex $group 1] {
                lassign $flop x row clock inst
                lappend walk [list $row [expr {$row % 2 ? -$x : $x}] $inst]
            }
            set walk [lsort -integer -index 1 $walk]
            lappend order {*}[lsort -integer -index 0 $walk]
        }

        # Connect scan in, each QN to the next SI, and the last QN to scan out
        set in [$block findBTerm "${in_port}\[$chain\]"]
        set net [$in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${in_port}\[$chain\]"]
            $in connect $net
        }
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $net
            }
        }
        set out [$block findBTerm "${out_port}\[$chain\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $net
        release_tie $tie "${out_port}_${chain}_tie"
        puts "scan: chain $chain has [llength $order] flops on [dict size $nets] clock nets"
    }
}

# Remove a tie cell whose net no longer has a load. A net that keeps loads is renamed,
# because it still carries the port's name and a netlist written later would join the two.
proc release_tie {net name} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        $net rename $name
        puts "scan: tie net kept $loads loads, renamed $name"
    } elseif {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
