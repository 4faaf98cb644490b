# Tile bit slices

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Find the scripted flops by name and give each its slice row: buffer entries in rows 0 to 3,
# window slots in 4 to 10, then working and shadow weight columns alternating in 11 to 24.
# The database escapes the brackets of flattened names.
set lanes {}
set normalizer {}
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[regexp {^(.*)[./]g_buffer\[(\d+)\]\.column\[(\d+)\]\$} $name -> lane entry bit]} {
        dict lappend lanes $lane [list $bit $entry $inst]
    } elseif {[regexp {^(.*)[./]g_slot\[(\d+)\]\.column\[(\d+)\]\$} $name -> lane slot bit]} {
        dict lappend lanes $lane [list $bit [expr {4 + $slot}] $inst]
    } elseif {[regexp {^(.*)[./]working_weights\[(\d+)\]\$} $name -> lane index]} {
        dict lappend lanes $lane [list [expr {$index % 56}] [expr {11 + 2 * ($index / 56)}] $inst]
    } elseif {[regexp {^(.*)[./]g_shadow\[(\d+)\]\.column\[(\d+)\]\$} $name -> lane column bit]} {
        dict lappend lanes $lane [list $bit [expr {12 + 2 * $column}] $inst]
    } elseif {[regexp {^(.*)[./]accumulator\[(\d+)\]\$} $name -> lane bit]} {
        dict lappend lanes $lane [list accumulator $bit $inst]
    } elseif {[regexp {^u_normalizer[./]word_next\[(\d+)\]\$} $name -> bit]} {
        lappend normalizer [list $bit 0 $inst]
    } elseif {[regexp {^u_normalizer[./]word\[(\d+)\]\$} $name -> bit]} {
        lappend normalizer [list $bit 1 $inst]
    }
}
set slice_rows 25
if {![dict size $lanes]} {
    utl::error FLW 33 "no lane flops found"
}
foreach lane [dict keys $lanes] {
    if {[llength [dict get $lanes $lane]] != 56 * $slice_rows + 26} {
        utl::error FLW 30 "$lane has [llength [dict get $lanes $lane]] scripted flops"
    }
}
if {[llength $normalizer] != 256} {
    utl::error FLW 31 "the normalizer has [llength $normalizer] scripted flops"
}

# Order the lanes from south to north as the first placement left them
set order {}
foreach lane [dict keys $lanes] {
    set sum 0
    foreach flop [dict get $lanes $lane] {
        set sum [expr {$sum + [lindex [[lindex $flop 2] getLocation] 1]}]
    }
    lappend order [list [expr {$sum / [llength [dict get $lanes $lane]]}] $lane]
}
set order [lsort -integer -index 0 $order]

# Share the core height by cell area: the shared logic at the south, then one band per lane
set area_total 0
set area_lane {}
foreach inst [$block getInsts] {
    set area [[$inst getMaster] getArea]
    set area_total [expr {$area_total + $area}]
    foreach lane [dict keys $lanes] {
        if {[string first "$lane/" [string map {\\[ [ \\] ]} [$inst getName]]] == 0} {
            dict incr area_lane $lane $area
        }
    }
}
set core_rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set band_top $core_rows
set bands {}
foreach item [lreverse $order] {
    set lane [lindex $item 1]
    set band_rows [expr {round($core_rows * double([dict get $area_lane $lane]) / $area_total)}]
    dict set bands $lane [list [expr {$band_top - $band_rows}] $band_top]
    set band_top [expr {$band_top - $band_rows}]
}
puts [format "slices: shared logic in rows 0 to %d, lanes in %s" $band_top \
    [join [lmap item $order {format "%s %s" [lindex $item 1] [dict get $bands [lindex $item 1]]}] ", "]]

# Collect the fixed cells of each row, taps and endcaps
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
    }
}

# Put one flop on the free site nearest to x in a row, and record it
set record [open $build/slice_sites.tsv w]
proc put_on_site {inst group x row} {
    global block core row_height site_width taken record dbu
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
    set best ""
    for {set step 0} {$step < 100} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set free [expr {$candidate >= [$core xMin] && $candidate + $width <= [$core xMax]}]
            foreach span [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set free 0
                }
            }
            if {$free} {
                set best $candidate
                break
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        utl::error FLW 32 "no free site for [$inst getName] in row $row"
    }
    set y [expr {[$core yMin] + $row * $row_height}]
    set site_row [lindex [$block getRows] $row]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $best $y
    $inst setPlacementStatus FIRM
    dict lappend taken $row [list $best [expr {$best + $width}]]
    puts $record [format "%s\t%s\t%.3f\t%.3f" [$inst getName] $group [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]]
}

# Place each lane: 56 slices across the core width with bit 0 at the west, as on the pins,
# and the accumulator centred one row above them
set core_width [expr {[$core xMax] - [$core xMin]}]
set slice_pitch [expr {$core_width / 56.0}]

# Space the accumulator bits two flop widths apart, so that a tap inside one bit's site leaves it room
set accumulator_pitch [expr {2 * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]}]
foreach lane [dict keys $bands] {
    lassign [dict get $bands $lane] low high
    set first [expr {($low + $high - $slice_rows - 2) / 2}]
    foreach flop [dict get $lanes $lane] {
        lassign $flop bit row inst
        if {$bit eq "accumulator"} {
            set x [expr {[$core xMin] + $core_width / 2 + ($row - 13) * $accumulator_pitch}]
            put_on_site $inst accumulator $x [expr {$first + $slice_rows + 1}]
        } else {
            set group [expr {$row < 11 ? "window" : "weight"}]
            set x [expr {[$core xMin] + ($bit + 0.5) * $slice_pitch - [[$inst getMaster] getWidth] / 2}]
            put_on_site $inst $group $x [expr {$first + $row}]
        }
    }
}

# Place the normalizer words above their stage_rdata pins, word_next and word interleaved,
# in columns no closer than the accumulator's bits
set pin_min ""
set pin_max ""
foreach bterm [$block getBTerms] {
    if {[string match {stage_rdata\[*} [$bterm getName]]} {
        set box [$bterm getBBox]
        set pin_min [expr {$pin_min eq "" ? [$box xMin] : min($pin_min, [$box xMin])}]
        set pin_max [expr {$pin_max eq "" ? [$box xMax] : max($pin_max, [$box xMax])}]
    }
}
set column_pitch [expr {max(($pin_max - $pin_min) / 16.0, $accumulator_pitch)}]
set column_start [expr {($pin_min + $pin_max) / 2 - 8 * $column_pitch}]
set normalizer_row [expr {round(4.0 * $dbu / $row_height)}]
foreach flop $normalizer {
    lassign $flop bit copy inst
    set x [expr {$column_start + ($bit / 8 + 0.5) * $column_pitch - [[$inst getMaster] getWidth] / 2}]
    put_on_site $inst normalize $x [expr {$normalizer_row + 2 * ($bit % 8) + $copy}]
}
close $record

set fixed 0
foreach lane [dict keys $lanes] {
    incr fixed [llength [dict get $lanes $lane]]
}
puts "slices: [expr {$fixed + [llength $normalizer]}] flops fixed on their sites"
