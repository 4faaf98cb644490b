# Top floorplan and settings check

set db_file [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/top/5_place.odb"}]
set settings [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/top/settings.tcl"}]
set failures 0

proc result {what ok detail} {
    global failures
    puts [format "check_top_floorplan: %-24s %-4s %s" $what [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the targets from the locked limits and the floorplan plan
set limits [read [open signoff/dwln_top.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set utilization_target 52.0
set utilization_margin 3.0
set channel_limit 10.0
set strip_least 3.0
set placed_limit 70.0

# The centre logic needs more spine than columns 1 and 2 leave between them, so a column's SRAM may
# reach this far past its tile's edge
set column_reach 20.0

puts "check_top_floorplan: $db_file with $settings"
source $settings
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Flow settings
result "settings: top layer" [expr {$max_routing_layer eq $top_layer}] "max_routing_layer $max_routing_layer, limit $top_layer"
result "settings: utilization" [expr {abs($top_utilization * 100 - $utilization_target) < 0.01}] \
    "top_utilization $top_utilization, target [expr {$utilization_target / 100}]"

# Outline: about twice as wide as tall, with no margin around the core
set aspect [expr {double([$die dx]) / [$die dy]}]
result "outline" [expr {$aspect >= 1.7 && $aspect <= 2.3}] [format "%.3f x %.3f um, %.2f wide to tall" [um [$die dx]] [um [$die dy]] $aspect]
result "no die margin" [expr {[$core xMin] == [$die xMin] && [$core yMin] == [$die yMin] && [um [expr {[$die xMax] - [$core xMax]}]] < 0.06 && [um [expr {[$die yMax] - [$core yMax]}]] < 0.28}] \
    [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]

# Tiles: 0-3 in the north row as drawn, 4-7 in the south row mirrored about the x axis, columns aligned
set tiles [instances_of dwln_tile]
set rows_ok [expr {[llength $tiles] == 8}]
foreach index {0 1 2 3} {
    if {!$rows_ok} break
    set north [lindex $tiles $index]
    set south [lindex $tiles [expr {$index + 4}]]
    set nbox [$north getBBox]
    set sbox [$south getBBox]
    if {[$north getOrient] ne "R0" || [$south getOrient] ne "MX" || [$nbox yMax] != [$die yMax] || [$sbox yMin] != [$die yMin] || [$nbox xMin] != [$sbox xMin]} {
        set rows_ok 0
        puts "check_top_floorplan:   [$north getName] [$north getOrient] and [$south getName] [$south getOrient] out of place"
    }
}
result "tile rows" $rows_ok "[llength $tiles] tiles, 0-3 R0 on the north edge, 4-7 MX on the south edge, in columns"

# Spine: the gap between the rows is as tall as the SRAMs, their routing bands and 1 um, to within a row
set spine_y0 [[[lindex $tiles 4] getBBox] yMax]
set spine_y1 [[[lindex $tiles 0] getBBox] yMin]
set sram_h [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set spine [um [expr {$spine_y1 - $spine_y0}]]
set spine_plan [expr {[um $sram_h] + $spine_margin + 2 * $sram_band}]
result "spine height" [expr {abs($spine - $spine_plan) < 0.27}] [format "%.3f um for %.3f um SRAMs and two %.1f um bands" $spine [um $sram_h] $sram_band]

# Channels between tiles of a row, and which of them hold cells
set channels {}
foreach first {0 1 2} {
    set left [[[lindex $tiles $first] getBBox] xMax]
    set right [[[lindex $tiles [expr {$first + 1}]] getBBox] xMin]
    lappend channels [list $left $right]
}
set widths [lmap channel $channels {format %.3f [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]}]
result "channels" [expr {[tcl::mathfunc::max {*}$widths] <= $channel_limit}] "$widths um, limit $channel_limit"

# SRAMs: in the spine, in their columns, turned as planned, with the staging read data at the tile end
set params [instances_of fakeram7_256x256]
set small [instances_of fakeram_256x128]

# The macro whose pin a net reaches, through any buffers that repair has put on it
proc reached {net pin} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [reached [$output getNet] $pin]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

set banks [lmap tile $tiles {reached [[$tile findITerm stage_ce] getNet] ce_in}]
if {[llength [lsearch -all -exact $banks ""]] > 0} {
    result "staging banks" 0 "a tile's stage_ce reaches no staging bank"
    set banks [lsearch -all -inline -not -exact $banks ""]
}
set reorders [lmap inst $small {expr {$inst in $banks ? [continue] : $inst}}]
set in_spine 0
foreach inst [concat $params $small] {
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
        incr in_spine
    }
}
result "SRAMs in the spine" [expr {$in_spine == 14}] "$in_spine of 14"

set misplaced {}
foreach bank $banks {
    set index [lsearch -exact $banks $bank]
    set tile [lindex $tiles $index]
    set column [lindex $tiles [expr {$index % 4}]]
    set cbox [$column getBBox]
    set box [$bank getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < [$cbox xMin] - $column_reach * $dbu || $centre > [$cbox xMax] + $column_reach * $dbu} {
        lappend misplaced "[$bank getName] outside column [expr {$index % 4}]"
    }

    # Mean height of the read data pins against the tile's port edge
    set sum 0
    set count 0
    foreach iterm [$bank getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
            incr count
        }
    }
    set read_y [expr {$sum / $count}]
    set edge [expr {$index < 4 ? $spine_y1 : $spine_y0}]
    set other [expr {$index < 4 ? $spine_y0 : $spine_y1}]
    set wanted [expr {$index < 4 ? "MX" : "MY"}]
    if {abs($read_y - $edge) >= abs($read_y - $other) || [$bank getOrient] ne $wanted} {
        lappend misplaced "[$bank getName] [$bank getOrient] reads [format %.1f [um [expr {abs($read_y - $edge)}]]] um from its tile"
    }
}
foreach param $params {
    set index [lsearch -exact $params $param]
    set cbox [[lindex $tiles $index] getBBox]
    set box [$param getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < [$cbox xMin] - $column_reach * $dbu || $centre > [$cbox xMax] + $column_reach * $dbu || [$param getOrient] ni {R0 MY}} {
        lappend misplaced "[$param getName] [$param getOrient] outside column $index"
    }
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach reorder $reorders {
    set box [$reorder getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $die_centre) > 0.15 * [$die dx]} {
        lappend misplaced "[$reorder getName] away from the centre"
    }
}
foreach item $misplaced {
    puts "check_top_floorplan:   $item"
}
result "SRAM places" [expr {[llength $misplaced] == 0}] \
    "staging banks MX/MY with read data at their tile, parameter macros upright, all in their columns, reorder macros central"

# Keep-outs: the pin-access strip in front of every SRAM, the stage channels, and the repeater
# channels between tiles 1 and 2 and between tiles 5 and 6
set intruders {}
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend cells $inst
    }
}
foreach sram [concat $params $small] {
    set box [$sram getBBox]
    set strip [expr {int($strip_least * $dbu)}]
    set west [expr {[$sram getOrient] in {R0 MX}}]
    set x0 [expr {$west ? [$box xMin] - $strip : [$box xMax]}]
    set x1 [expr {$west ? [$box xMin] : [$box xMax] + $strip}]
    foreach inst $cells {
        if {[overlaps [$inst getBBox] $x0 [$box yMin] $x1 [$box yMax]]} {
            lappend intruders "[$inst getName] in the pin strip of [$sram getName]"
        }
    }
}
set pass_cells {0 0}
set repeaters 0
foreach channel $channels index {0 1 2} {
    lassign $channel x0 x1
    foreach span [list [list [$die yMin] $spine_y0] [list $spine_y1 [$die yMax]]] {
        lassign $span y0 y1
        foreach inst $cells {
            if {![overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} continue
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match TAPCELL* $master]} {
                continue
            }
            if {$index == 1} {
                if {[string match "u_pass_stage1/repeater_*" $name]} {
                    incr repeaters
                } else {
                    lappend intruders "$name in channel 1"
                }
                continue
            }
            set stage [expr {$index == 0 ? 1 : 2}]
            if {![string match "u_pass_stage$stage/*" $name] || [string match "u_pass_stage1/repeater_*" $name]} {
                lappend intruders "$name in channel $index"
            } elseif {[string match SDFH* $master]} {
                lset pass_cells [expr {$stage - 1}] [expr {[lindex $pass_cells [expr {$stage - 1}]] + 1}]
            }
        }
    }
}
foreach item [lrange $intruders 0 9] {
    puts "check_top_floorplan:   $item"
}
result "keep-outs" [expr {[llength $intruders] == 0}] "[llength $intruders] cells in pin strips or channels"
result "pass-through stages" [expr {$pass_cells eq {513 513}}] "[lindex $pass_cells 0] stage 1 and [lindex $pass_cells 1] stage 2 flops in their channels, 513 each"
result "pass-through repeaters" [expr {$repeaters == 513}] "$repeaters repeaters between tiles 1 and 2 and between tiles 5 and 6, 513 wanted"

# A VDD and a VSS strap on M5 down every channel between tiles
set fed 0
foreach index {0 1 2} {
    lassign [lindex $channels $index] x0 x1
    foreach span [list [list [$die yMin] $spine_y0] [list $spine_y1 [$die yMax]]] {
        lassign $span y0 y1
        set nets {}
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= $x0 && [$box xMax] <= $x1 \
                            && [$box yMin] <= $y0 + $dbu && [$box yMax] >= $y1 - $dbu} {
                        lappend nets $net
                    }
                }
            }
        }
        if {"VDD" in $nets && "VSS" in $nets} {
            incr fed
        }
    }
}
result "channel supply" [expr {$fed == 6}] "$fed of 6 channels between tiles with a VDD and a VSS strap on M5"

# Pins: each interface on its edge and layer, the streams and the core clock at the centre
set sides {
    act_* {north M7 centre} wgt_* {north M7 centre} clk {north M7 centre} rst_n {north M7 centre}
    out_* {south M7 centre} scan_en {south M7 centre} scan_in* {south M7 centre} scan_out* {south M7 any}
    pt_in_* {west M6 any} pt_out_* {east M6 any}
    ring_in_* {west M6 any} cfg_clk {west M6 any} cfg_rst_n {west M6 any} ring_out_* {east M6 any}
}
set wrong {}
set signal 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal
    set name [$bterm getName]
    set rule ""
    dict for {pattern want} $sides {
        if {[string match $pattern $name]} {
            set rule $want
            break
        }
    }
    if {$rule eq ""} {
        lappend wrong "$name has no planned side"
        continue
    }
    lassign $rule edge layer where
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set at [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {![dict get $at $edge] || [[$box getTechLayer] getName] ne $layer || \
                    ($where eq "centre" && abs($x - $die_centre) > 0.2 * [$die dx])} {
                lappend wrong "$name is not $where on the $edge edge on $layer"
            }
        }
    }
}
foreach item [lrange $wrong 0 4] {
    puts "check_top_floorplan:   $item"
}
result "pins" [expr {$signal > 0 && [llength $wrong] == 0}] "$signal signal pins, [llength $wrong] off their edge, layer or centre"

# Supply pins on the top supply layer
set supply_wrong 0
set supply_pins 0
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
result "supply pins" [expr {$supply_pins > 0 && $supply_wrong == 0}] "$supply_pins shapes, $supply_wrong off $top_supply_layer"

# Utilization: the cell area of the netlist after scan replacement, as the floorplan recorded it, over
# the rows that tiles, SRAMs and halos leave free; and the placed area, taps aside, which repair grows
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set property [odb::dbDoubleProperty_find $block top_cell_area]
set rule [expr {$property eq "NULL" ? 0.0 : 100.0 * [$property getValue] / $free}]
result "utilization" [expr {abs($rule - $utilization_target) <= $utilization_margin}] \
    [format "%.1f%% of %.1f um2 free, target %.0f +/- %.0f" $rule $free $utilization_target $utilization_margin]
set area 0
foreach inst $cells {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
}
set placed [expr {100.0 * $area / $dbu / $dbu / $free}]
result "placed utilization" [expr {$placed <= $placed_limit}] [format "%.1f%% after repair, limit %.0f" $placed $placed_limit]

if {$failures > 0} {
    puts "check_top_floorplan: $failures checks failed"
    exit 1
}
puts "check_top_floorplan: all checks passed"
