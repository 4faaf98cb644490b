# Top supply feed points

set db_file [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/top/3_pdn.odb"}]
set out_file [expr {[info exists ::env(TOP_SOURCES)] ? $::env(TOP_SOURCES) : "build/top/power_sources.toml"}]

# Pads: 16 um square, each rail 25 um apart in two rows along the spine and 50 um apart in two rows
# over each tile row, the VSS row offset by half a pitch. Feed points lie on every M9 strap of the
# pad's net under the pad, at three heights across it.
set pad 16.0
set spine_pitch 25.0
set tile_pitch 50.0
set layer M9

puts "top_power_sources: $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]

# Spine and tile rows from the tiles' places: the spine lies between the lowest top edge and the highest bottom edge
set north_y0 0
set south_y1 [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dwln_tile"} continue
    set box [$inst getBBox]
    set north_y0 [expr {max($north_y0, [$box yMin])}]
    set south_y1 [expr {min($south_y1, [$box yMax])}]
}
set north_y0 [expr {double($north_y0) / $dbu}]
set south_y1 [expr {double($south_y1) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
if {$north_y0 <= $south_y1} {
    puts "top_power_sources: FAIL no tile rows found"
    exit 1
}

# M9 strap centres of each rail
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    if {![llength $straps($net)]} {
        puts "top_power_sources: FAIL no $layer straps on $net"
        exit 1
    }
}

# Pad rows: the height of each row, its pitch, and which rail it carries
set spine_mid [expr {($south_y1 + $north_y0) / 2}]
set rows [list \
    [list [expr {$spine_mid + 12.0}] $spine_pitch VDD 0.0] \
    [list [expr {$spine_mid - 12.0}] $spine_pitch VSS 0.5] \
    [list [expr {$south_y1 * 0.7}] $tile_pitch VDD 0.0] \
    [list [expr {$south_y1 * 0.3}] $tile_pitch VSS 0.5] \
    [list [expr {$north_y0 + ($die_h - $north_y0) * 0.7}] $tile_pitch VDD 0.0] \
    [list [expr {$north_y0 + ($die_h - $north_y0) * 0.3}] $tile_pitch VSS 0.5]]

foreach net {VDD VSS} {
    set points($net) {}
    set pads($net) 0
}
foreach row $rows {
    lassign $row y pitch net offset
    set count [expr {int(floor(($die_w - $pad) / $pitch)) + 1}]
    set start [expr {($die_w - ($count - 1) * $pitch) / 2 + ($offset - 0.25) * $pitch}]
    for {set index 0} {$index < $count} {incr index} {
        set centre [expr {$start + $index * $pitch}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap x y0 y1
            if {abs($x - $centre) > $pad / 2} continue
            foreach height [list [expr {$y - $pad / 3}] $y [expr {$y + $pad / 3}]] {
                if {$height >= $y0 && $height <= $y1} {
                    lappend points($net) [format {["%s", %.3f, %.3f]} $layer $x $height]
                    incr found
                }
            }
        }
        if {$found > 0} {
            incr pads($net)
        }
    }
}

# Write the feed points for the [power] table of the sign-off configuration
set out [open $out_file w]
puts $out "# dwln_top supply feed points: pads on the M9 mesh, from scripts/top_power_sources.tcl"
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "    [join $points($net) ",\n    "],"
    puts $out "\]"
    puts "top_power_sources: $net [llength $points($net)] feed points under $pads($net) pads"
}
close $out
puts "top_power_sources: wrote $out_file"
