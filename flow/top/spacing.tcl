# Top M3 spacing ECO on the ECO stage's routed database
#
# After 21 detailed-route rounds the top's remaining M3 gaps under the kit's 18 nm lie between a
# signal wire and the M3 landing of a supply stack (M2 rail to M5 strap), on the track next to the
# strap, where the router could not move the signal (runs/top-route-spacing.rst). A detailed route
# of a few nets on the routed top costs a whole detailed route, so this stage edits the supply grid
# instead: it streams the database with the cells' and the tile's layouts, measures every M3 gap
# over the whole die (flow/top/measure_spacing.sh), and at each gap whose shapes belong to VDD or VSS
# and one signal net takes out that supply's stack at the rail and strap crossing: its V2, V3 and
# V4 vias and its M3 and M4 landings. The rail keeps its stacks at the other straps, and the stage
# stops on an open supply pin. A gap between signal nets alone is left and reported. It then
# measures again and writes the database, and the own check on the final GDS judges the result.

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set build build/top
set work $build/spacing
file mkdir $work
set_thread_count 8

set from [expr {[info exists ::env(TOP_SPACING_FROM)] ? $::env(TOP_SPACING_FROM) : "8_eco"}]
read_db $build/$from.odb
puts "spacing: read $build/$from.odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the database; returns the marker lines (x y gap nets...), none when no gap is left
proc measure {name} {
    global work
    write_def build/top/$name.def
    set status [catch {exec flow/top/measure_spacing.sh build/top/$name.def $work/$name >@ stdout 2>@ stderr} result options]
    file delete build/top/$name.def build/top/$name.lyt
    if {$status == 0} {
        return {}
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
        utl::error FLW 90 "spacing: the measurement of $name could not run: $result"
    }
    set lines {}
    set file [open $work/$name/M3_nets.txt]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
            lappend lines $line
        }
    }
    close $file
    if {[llength $lines] == 0} {
        utl::error FLW 91 "spacing: $name has gaps but $work/$name/M3_nets.txt names none"
    }
    return $lines
}

# The layers of a special box: a via's bottom and top metal, a wire's layer
proc box_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set markers [measure spacing_before]
puts "spacing: [llength $markers] M3 gaps under 18 nm before the edit"
set removed 0
set stacks 0
set left 0
set done {}
foreach marker $markers {
    lassign $marker x y gap
    set nets [lrange $marker 3 end]
    set supplies [lmap name $nets {expr {$name in {VDD VSS} ? $name : [continue]}}]
    set signals [lmap name $nets {expr {$name ni {VDD VSS -} ? $name : [continue]}}]
    if {[llength $supplies] != 1 || [llength $signals] != 1} {
        puts "spacing: the gap at ($x, $y) um ($gap nm) between [join $nets {, }] is left"
        incr left
        continue
    }
    # The supply's M3 landing at the marker, and the stack around it
    set net [$block findNet [lindex $supplies 0]]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    # The marker's centre lies half the gap from each of its two shapes
    set grow [expr {round(($gap / 2.0 + 2.0) / 1000.0 * $dbu)}]
    set landing {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {"M3" in [box_layers $box] && [$box xMin] <= $px + $grow && [$box xMax] >= $px - $grow
                && [$box yMin] <= $py + $grow && [$box yMax] >= $py - $grow} {
                set landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$landing eq ""} {
        set taken 0
        foreach box [dict keys $done] {
            lassign $box name x0 y0 x1 y1
            set margin [expr {round(0.05 * $dbu)}]
            if {$name eq [$net getName] && $px >= $x0 - $margin && $px <= $x1 + $margin && $py >= $y0 - $margin && $py <= $y1 + $margin} {
                set taken 1
            }
        }
        if {$taken} {
            puts "spacing: the gap at ($x, $y) um ($gap nm) was at a stack already taken out"
        } else {
            puts "spacing: the gap at ($x, $y) um ($gap nm) has no [$net getName] M3 shape of a stack; left"
            incr left
        }
        continue
    }
    lassign $landing x0 y0 x1 y1
    if {[dict exists $done "[$net getName] $landing"]} {
        continue
    }
    dict set done "[$net getName] $landing" 1
    set margin [expr {round(0.05 * $dbu)}]
    set victims {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx < $x0 - $margin || $cx > $x1 + $margin || $cy < $y0 - $margin || $cy > $y1 + $margin} {
                continue
            }
            set layers [box_layers $box]
            if {[$box isVia] && $layers in {{M2 M3} {M3 M4} {M4 M5}}} {
                lappend victims $box
            } elseif {![$box isVia] && $layers in {M3 M4} && [$box getDX] < 0.2 * $dbu && [$box getDY] < 0.2 * $dbu} {
                lappend victims $box
            }
        }
    }
    puts "spacing: the gap at ($x, $y) um ($gap nm) to [lindex $signals 0]: [$net getName]'s stack at\
        ([expr {($x0 + $x1) / 2.0 / $dbu}], [expr {($y0 + $y1) / 2.0 / $dbu}]) um taken out, [llength $victims] shapes"
    foreach box $victims {
        odb::dbSBox_destroy $box
    }
    incr removed [llength $victims]
    incr stacks
}
puts "spacing: $stacks supply stacks taken out ($removed shapes), $left gaps left as they were"
check_supplies $supply_nets

set after [measure spacing_after]
puts "spacing: [llength $after] M3 gaps under 18 nm after the edit"
foreach marker $after {
    puts "spacing:   left: $marker"
}
write_db $build/9_spacing.odb
puts "spacing: wrote $build/9_spacing.odb"
