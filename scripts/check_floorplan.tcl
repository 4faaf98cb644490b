# Tile floorplan and settings check

set db_file [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/tile/5_place.odb"}]
set settings [expr {[info exists ::env(TILE_SETTINGS)] ? $::env(TILE_SETTINGS) : "flow/tile/settings.tcl"}]
set failures 0

proc result {what ok detail} {
    global failures
    puts [format "check_floorplan: %-22s %-4s %s" $what [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the targets from the locked limits
set limits [read [open signoff/dwln_tile.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set utilization_target 60.0
set utilization_margin 3.0
set chains_target 8
set tap_distance 25.0

puts "check_floorplan: $db_file with $settings"
source $settings
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer_top [[$tech findLayer $top_layer] getRoutingLevel]

# Flow settings
result "settings: top layer" [expr {$max_routing_layer eq $top_layer && $pin_layer eq $top_layer}] \
    "max_routing_layer $max_routing_layer, pin_layer $pin_layer, limit $top_layer"
result "settings: utilization" [expr {abs($tile_utilization * 100 - $utilization_target) < 0.01}] \
    "tile_utilization $tile_utilization, target [expr {$utilization_target / 100}]"
result "settings: chains" [expr {$scan_chains == $chains_target}] "scan_chains $scan_chains, target $chains_target"

# Utilization: cells, taps and macros over the core, without fill and decap
set area 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set area [expr {$area + [[$inst getMaster] getArea]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
result "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "%.1f%% of %.1f um2, target %.0f +/- %.0f" $utilization [expr {$core_area / $dbu / $dbu}] $utilization_target $utilization_margin]

# Signal pins: on the south edge, on allowed layers, west to east in port order
set expected {}
foreach port $port_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list 0 $name]
        } elseif {[regexp "^$port\\\[(\\d+)\\\]\$" $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend expected [lindex $bit 1]
    }
}
set placed {}
set off_edge 0
set high 0
set signal 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                incr off_edge
                if {$off_edge <= 5} {
                    puts "check_floorplan:   [$bterm getName] is not on the south edge"
                }
            }
            if {[[$box getTechLayer] getRoutingLevel] > $layer_top} {
                incr high
            }
            lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
        }
    }
}
set order [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
result "pins: south edge" [expr {$off_edge == 0 && $signal > 0}] "$signal signal pins, $off_edge elsewhere"
result "pins: layers" [expr {$high == 0}] "$high above $top_layer"
set first_wrong ""
foreach got $order want $expected {
    if {$got ne $want} {
        set first_wrong "$got where $want belongs"
        break
    }
}
result "pins: port order" [expr {$first_wrong eq "" && [llength $order] == [llength $expected]}] \
    [expr {$first_wrong eq "" ? "[llength $order] pins in order" : $first_wrong}]

# Supply pins on the top supply layer
set supply_pins 0
set supply_wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                incr supply_wrong
            }
        }
    }
}
result "pins: supply" [expr {$supply_pins > 0 && $supply_wrong == 0}] "$supply_pins shapes, $supply_wrong off $top_supply_layer"

# Wires and grid shapes up to the top layer
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_top} {
                incr high
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_top} {
                incr high
            }
        }
    }
}
result "routing layers" [expr {$high == 0}] "$high shapes above $top_layer"

# Well taps: every cell within reach of a tap in its own row
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [expr {[$box yMin]}]
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        dict lappend taps $row [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        dict lappend cells $row [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set worst 0
foreach row [dict keys $cells] {
    set row_taps [expr {[dict exists $taps $row] ? [dict get $taps $row] : {}}]
    foreach x [dict get $cells $row] {
        set nearest 1e9
        foreach tap $row_taps {
            set nearest [expr {min($nearest, abs($x - $tap))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
set tap_count [llength [concat {*}[dict values $taps]]]
result "taps" [expr {$tap_count > 0 && $worst <= $tap_distance * $dbu}] \
    [format "%d taps, farthest cell %.1f um, limit %.0f" $tap_count [expr {$worst / $dbu}] $tap_distance]

# Scan flops: every flop and latch a scan flop
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        incr flops
        if {![string match ${scan_flop}x* $master]} {
            lappend plain [$inst getName]
        }
    }
}
result "scan flops" [expr {$flops > 0 && [llength $plain] == 0}] "$flops flops, [llength $plain] not $scan_flop [lrange $plain 0 2]"

# Scan chains: follow each scan input through SI and QN, and through buffers, to its scan output
proc next_links {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_links [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}
set chained 0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL"} continue
    set net [$in getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $flops} {
        set links [lsearch -all -inline -index 0 [next_links $net] flop]
        set ports [lsearch -all -inline -index 0 [next_links $net] port]
        if {[llength $ports] && [string match "scan_out*" [lindex $ports 0 1]]} {
            set end [lindex $ports 0 1]
        }
        if {[llength $links] != 1} break
        incr length
        set net [[[lindex $links 0 1] findITerm QN] getNet]
    }
    puts "check_floorplan:   chain $chain: $length flops, ends at [expr {$end eq "" ? "nothing" : $end}]"
    if {$end eq "scan_out\[$chain\]" && $length > 0} {
        incr complete
        incr chained $length
    }
}
result "scan chains" [expr {$complete == $chains_target && $chained == $flops}] \
    "$complete complete chains, $chained of $flops flops, target $chains_target"

# Macros and keep-outs
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
result "macros" [expr {$macros == 0}] "$macros macros, none planned in the tile"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
