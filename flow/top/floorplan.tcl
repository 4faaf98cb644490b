# Top floorplan

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set build build/top
set_thread_count 8

# Read the netlist
read_kit_lefs
read_top_lefs
read_kit_libs SS
read_top_libs SS
read_verilog $build/synth.v
link_design dwln_top
read_sdc_strict constraints/dwln_top_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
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

# Find the macros: tiles and parameter macros in name order, each staging bank on its tile's stage_ce
set tiles [instances_of dwln_tile]
set params [instances_of fakeram7_256x256]
set small [instances_of fakeram_256x128]
if {[llength $tiles] != 8 || [llength $params] != 4 || [llength $small] != 10} {
    utl::error FLW 30 "expected 8 tiles, 4 parameter macros and 10 staging or reorder macros"
}
set banks {}
foreach tile $tiles {
    set bank ""
    foreach iterm [[[$tile findITerm stage_ce] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "ce_in"} {
            set bank [$iterm getInst]
        }
    }
    if {$bank eq ""} {
        utl::error FLW 31 "no staging bank on [$tile getName]/stage_ce"
    }
    lappend banks $bank
}
set reorders [lmap inst $small {expr {$inst in $banks ? [continue] : $inst}}]
foreach kind {tiles banks params reorders} {
    puts "floorplan: $kind [lmap inst [set $kind] {$inst getName}]"
}

# Sizes from the abstracts
set tile_w [microns [[$db findMaster dwln_tile] getWidth]]
set tile_h [microns [[$db findMaster dwln_tile] getHeight]]
set sram_h [microns [[$db findMaster fakeram_256x128] getHeight]]

# Tile columns, each on the M5 track pitch
set channels [list $stage_channel $repeater_channel $stage_channel]
set column_x [list 0.0]
foreach channel $channels {
    set x [expr {[lindex $column_x end] + $tile_w + $channel}]
    lappend column_x [expr {ceil($x / 0.048 - 1e-6) * 0.048}]
}

# The die is a whole number of sites and rows, so the spine takes the rounding
set die_w [expr {ceil(([lindex $column_x end] + $tile_w) / 0.054 - 1e-6) * 0.054}]
set die_h [expr {ceil((2 * $tile_h + $sram_h + $spine_margin + 2 * $sram_band) / 0.27 - 1e-6) * 0.27}]
set spine_h [expr {$die_h - 2 * $tile_h}]
set spine_y0 $tile_h
set spine_y1 [expr {$tile_h + $spine_h}]
puts [format "floorplan: tile %.3f x %.3f um, spine %.3f um, die %.3f x %.3f um" $tile_w $tile_h $spine_h $die_w $die_h]

# Top cell area as it will be after scan replacement, per spine gap and in the stage channels
set scan_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getArea] / 1e6}]
set gap_area [dict map {gap prefixes} $gap_units {expr {0.0}}]
set pass_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {[string match DFFHQN* [$master getName]] ? $scan_area : [$master getArea] / 1e6}]
    if {[string match {u_pass_stage[12]/*} [$inst getName]]} {
        set pass_area [expr {$pass_area + $area}]
    } else {
        set gap [gap_of_cell $inst]
        dict set gap_area $gap [expr {[dict get $gap_area $gap] + $area}]
    }
}
# and the repeaters that this stage puts between tiles 1 and 2, one a pass-through bit (below)
set pass_area [expr {$pass_area + 513 * [[$db findMaster BUFx12f_ASAP7_75t_L] getArea] / 1e6}]
incr cells 513
set cell_area [expr {$pass_area + [tcl::mathop::+ {*}[dict values $gap_area]]}]
puts [format "floorplan: %d top cells, %.1f um2 after scan replacement, %.1f um2 of it in the pass-through stages" \
    $cells $cell_area $pass_area]

# Spine order, west to east: the configuration block; for columns 0 and 1 the parameter macro (pins
# east), its distributor, staging banks m (pins west) and m + 4 (pins east) back to back and the
# column registers; the reorder macros in the centre, pins inward, on either side of the
# centre_west gap; and columns 2 and 3 mirrored, staging banks first, so that every column's staging banks
# stay under their tiles
set spine [list [list gap configuration]]
foreach column {0 1} {
    lappend spine [list macro [lindex $params $column] MY] [list gap distributor_$column]
    lappend spine [list macro [lindex $banks $column] MX] [list macro [lindex $banks [expr {$column + 4}]] MY]
    if {$column == 0} {
        lappend spine [list gap column_0]
    }
}
lappend spine [list macro [lindex $reorders 0] MY] [list gap centre_west] [list macro [lindex $reorders 1] R0] [list gap centre_east]
foreach column {2 3} {
    lappend spine [list macro [lindex $banks $column] MX] [list macro [lindex $banks [expr {$column + 4}]] MY]
    lappend spine [list gap distributor_$column] [list macro [lindex $params $column] R0] [list gap column_$column]
}
set macro_widths 0.0
foreach item $spine {
    if {[lindex $item 0] eq "macro"} {
        set macro_widths [expr {$macro_widths + [microns [[[lindex $item 1] getMaster] getWidth]]}]
    }
}

# Place the spine macros for given gap widths and strip width; every macro has its pins on its own
# west edge, which R0 and MX keep west and MY turns east
proc place_spine {widths strip} {
    global spine spine_y0 side_halo gaps strips die_w sram_band
    set x 0.0
    set gaps {}
    set strips {}
    foreach item $spine {
        lassign $item kind object orient
        if {$kind eq "gap"} {
            set width [expr {$item eq [lindex $spine end] ? $die_w - $x : [dict get $widths $object]}]
            lappend gaps [list $object $x $width]
            set x [expr {$x + $width}]
            continue
        }
        set width [microns [[$object getMaster] getWidth]]
        set west [expr {$orient in {R0 MX}}]
        set left [expr {$west ? $x + $strip : $x}]
        place_macro -macro_name [$object getName] -location [list $left [expr {$spine_y0 + 0.5 + $sram_band}]] -orientation $orient
        set halo [$object getHalo]
        if {$halo ne "NULL"} {
            odb::dbBox_destroy $halo
        }
        set band [dbu [expr {0.5 + $sram_band}]]
        odb::dbBox_create $object [dbu $side_halo] $band [dbu $side_halo] $band
        lappend strips [expr {$west ? [list $x $left] : [list [expr {$x + $width}] [expr {$x + $width + $strip}]]}]
        set x [expr {$x + $width + $strip}]
    }
}

# Build rows, tiles and spine for given gap widths and strip width, and return the stage channels' free rows
proc build {widths strip} {
    global die_w die_h tiles column_x tile_h spine_y0 spine_y1 channels side_halo tile_halo kit_dir block strips
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
    source $kit_dir/openRoad/make_tracks.tcl

    # Tiles 0-3 face the spine from the north, 4-7 are mirrored about the x axis to face it from the south
    foreach index {0 1 2 3 4 5 6 7} {
        set tile [lindex $tiles $index]
        set column [expr {$index % 4}]
        set north [expr {$index < 4}]
        place_macro -macro_name [$tile getName] -location [list [lindex $column_x $column] [expr {$north ? $spine_y1 : 0.0}]] \
            -orientation [expr {$north ? "R0" : "MX"}]

        # The halos of two tiles would cover a channel under 3 um whole, so that it held no cells
        set west [expr {$column > 0 && [lindex $channels [expr {$column - 1}]] < 3.0 ? 1.0 : $side_halo}]
        set east [expr {$column < 3 && [lindex $channels $column] < 3.0 ? 1.0 : $side_halo}]
        set halo [$tile getHalo]
        if {$halo ne "NULL"} {
            odb::dbBox_destroy $halo
        }
        odb::dbBox_create $tile [dbu $west] [dbu $tile_halo] [dbu $east] [dbu $tile_halo]
    }
    place_spine $widths $strip
    cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0 -halo_width_y 0 -row_min_width 1.0

    # Cut the pin-access strips out of the rows
    foreach item $strips {
        set x0 [dbu [lindex $item 0]]
        set x1 [dbu [lindex $item 1]]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= [dbu $spine_y0] || [$box yMin] >= [dbu $spine_y1] || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
                continue
            }
            set site [$row getSite]
            set pitch [$site getWidth]
            lassign [list [$row getName] [$row getOrient] [$box xMin] [$box xMax] [$box yMin]] name orient row_x0 row_x1 row_y
            odb::dbRow_destroy $row
            set west_sites [expr {($x0 - $row_x0) / $pitch}]
            set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $pitch)) * $pitch}]
            set east_sites [expr {($row_x1 - $east_x) / $pitch}]
            if {$west_sites * $pitch >= [dbu 1.0]} {
                odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $pitch
            }
            if {$east_sites * $pitch >= [dbu 1.0]} {
                odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
            }
        }
    }

    # The rail of a row on the die's south edge lies half outside the die and gets no vias: drop the row
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == 0} {
            odb::dbRow_destroy $row
        }
    }

    # Free row area in the stage channels, outside the spine
    set channel_free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $spine_y0] || [$box yMin] >= [dbu $spine_y1]} {
            set channel_free [expr {$channel_free + [microns [$box dx]] * [microns [$box dy]]}]
        }
    }
    return $channel_free
}

# Gap widths for a free row area in the spine, shared out by the cell area of each gap's units.
# A gap too small for a row of useful length keeps the minimum width, and the others share the rest.
proc size_gaps {gap_free} {
    global gap_area gap_units gap_minimum row_span
    set widths {}
    while {1} {
        set open_area 0.0
        set open_free $gap_free
        dict for {gap area} $gap_area {
            if {[dict exists $widths $gap]} {
                set open_free [expr {$open_free - [dict get $widths $gap] * $row_span}]
            } else {
                set open_area [expr {$open_area + $area}]
            }
        }
        set clamped 0
        dict for {gap area} $gap_area {
            if {![dict exists $widths $gap] && $open_free * $area / $open_area / $row_span < $gap_minimum} {
                dict set widths $gap $gap_minimum
                incr clamped
            }
        }
        if {!$clamped} {
            break
        }
    }
    dict for {gap area} $gap_area {
        if {![dict exists $widths $gap]} {
            dict set widths $gap [expr {0.054 * round($open_free * $area / $open_area / $row_span / 0.054)}]
        }
    }
    return [dict map {gap prefixes} $gap_units {dict get $widths $gap}]
}

proc row_area {} {
    set free 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set free [expr {$free + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $free
}

# Size the gaps so that all top cells fill 52% of what tiles, macros and halos leave free, with the
# stage channels counted; the pin-access strips take the rest of the width. Halos beside a gap make
# its rows a little shorter than its width, so the sizes are corrected from the measured rows.
set target [expr {$cell_area / $top_utilization}]
set channel_free [build [dict map {gap prefixes} $gap_units {expr {$gap_minimum}}] $strip_minimum]
set row_span [expr {0.27 * floor(($spine_h - 2 * $tile_halo) / 0.27)}]
set gap_free [expr {$target - $channel_free}]
for {set pass 1} {$pass <= 3} {incr pass} {
    set widths [size_gaps $gap_free]
    set strip [expr {0.054 * floor(($die_w - $macro_widths - [tcl::mathop::+ {*}[dict values $widths]]) / 14 / 0.054)}]
    if {$strip < $strip_minimum} {
        utl::error FLW 36 [format "the spine is %.1f um short of room for 52%%: widen the channels" \
            [expr {14 * ($strip_minimum - $strip)}]]
    }
    build $widths $strip
    set free [row_area]
    puts [format "floorplan: sizing pass %d, %.1f um2 free for %.1f um2 wanted" $pass $free $target]
    if {abs($free - $target) < 0.003 * $target} {
        break
    }
    set gap_free [expr {$gap_free + $target - $free}]
}
kit_settings $max_routing_layer

# One region per spine gap, which the placement stage fills with the cells of its units
foreach gap $gaps {
    lassign $gap name x width
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [dbu $x] && [$box xMax] <= [dbu [expr {$x + $width}]] && [$box yMin] >= [dbu $spine_y0] && [$box yMax] <= [dbu $spine_y1]} {
            set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
        }
    }
    puts [format "floorplan: spine gap %-14s x %7.2f width %6.2f um, %7.1f um2 of cells in %7.1f um2 of rows" \
        $name $x $width [dict get $gap_area $name] $rows]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x] [dbu $spine_y0] [dbu [expr {$x + $width}]] [dbu $spine_y1]
}

# Insert well taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0 -halo_width_y 0

# The halos have cut the rows; pdngen would stop its straps at them and leave the rows next to them unfed
foreach inst [concat $tiles $params $small] {
    odb::dbBox_destroy [$inst getHalo]
}

# Report the area budget
set macro_area 0.0
foreach inst [concat $tiles $params $small] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free [row_area]
puts [format "floorplan: pin-access strip %.3f um" $strip]
puts [format "floorplan: die %.1f um2, tiles and SRAMs %.1f um2, halos %.1f um2, free %.1f um2" \
    [expr {$die_w * $die_h}] $macro_area [expr {$die_w * $die_h - $macro_area - $free}] $free]
puts [format "floorplan: top utilization of the free area %.1f%%" [expr {100.0 * $cell_area / $free}]]

# Pins
proc bus {name high {low 0}} {
    set bits {}
    for {set index $low} {$index <= $high} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

proc place_row {names layer edge start pitch} {
    global die_w die_h
    set offset $start
    foreach name $names {
        if {$edge in {north south}} {
            set location [list $offset [expr {$edge eq "north" ? $die_h : 0.0}]]
            set size {0.032 0.4}
        } else {
            set location [list [expr {$edge eq "east" ? $die_w : 0.0}] $offset]
            set size {0.4 0.032}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set offset [expr {$offset + $pitch}]
    }
}

# The core clock and reset at the north centre on M7. The activation and weight streams, whose
# registers sit in the centre_west gap (the feeder and the parameter store), enter on M7 straight
# above that gap, two tracks apart: spread three tracks apart about the die's centre, half the
# activation bus came down over the reorder SRAMs and ran 50 to 100 um west over the north tile row
# and the top of the gap, where the global router found most of its overflow
# (runs/top-route-second.rst).
set centre [expr {floor($die_w / 2 / 0.064) * 0.064 + 0.016}]
place_row {clk rst_n} M7 north $centre $stream_pitch
set feed_gap [lsearch -inline -index 0 $gaps centre_west]
set stream_group [concat [bus act_data 511] act_valid act_ready wgt_valid wgt_ready [bus wgt_data 63]]
set stream_span [expr {[llength $stream_group] * $feed_pitch}]
set stream_x [expr {floor(([lindex $feed_gap 1] + ([lindex $feed_gap 2] - $stream_span) / 2) / 0.064) * 0.064 + 0.016}]

# Step the stream row over the core clock and reset where it reaches them
set clock_west [expr {$centre - $stream_pitch}]
set clock_east [expr {$centre + 2 * $stream_pitch}]
set offset $stream_x
foreach name $stream_group {
    if {$offset > $clock_west - 1e-6 && $offset < $clock_east + 1e-6} {
        set offset [expr {$clock_east + $feed_pitch}]
    }
    place_pin -pin_name $name -layer M7 -location [list $offset $die_h] -pin_size {0.032 0.4} -force_to_die_boundary
    set offset [expr {$offset + $feed_pitch}]
}

# Output stream, scan enable and scan inputs at the south centre on M7
set out_group [concat out_valid out_ready out_last [bus out_data 127]]
place_row $out_group M7 south [expr {$centre - [llength $out_group] / 2 * $stream_pitch}] $stream_pitch
place_row [concat scan_en [bus scan_in 7]] M7 south [expr {$centre - ([llength $out_group] / 2 + 16) * $stream_pitch}] $stream_pitch

# Scan outputs on M7 straight below the last tile's scan outputs, since the tile drives them
# unbuffered and half the core period is all they have in the functional mode
set last_tile ""
foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster dwln_tile]} {
        set last_tile [$iterm getInst]
    }
}
if {$last_tile eq ""} {
    utl::error FLW 37 "scan_out\[0\] is driven by no tile"
}
set pin [[$last_tile findITerm "scan_out\[0\]"] getBBox]
set scan_x [expr {floor([microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] / 0.064) * 0.064 + 0.016}]
place_row [bus scan_out 7] M7 south [expr {min($scan_x, $die_w - 9 * $stream_pitch)}] $stream_pitch

# Configuration clock, reset and ring at the middle of the spine on M6, in from the west and out to the east
set middle [expr {floor(($spine_y0 + $spine_y1) / 2 / 0.064) * 0.064 + 0.016}]
place_row [concat cfg_clk cfg_rst_n ring_in_valid [bus ring_in_data 31]] M6 west [expr {$middle - 17 * $ring_pitch}] $ring_pitch
place_row [concat ring_out_valid [bus ring_out_data 31]] M6 east [expr {$middle - 17 * $ring_pitch}] $ring_pitch

# Pass-through bus on M6: bits 256 to 511 and valid over the north row, bits 0 to 255 over the
# south row, spread over the channel rows so that every bit runs straight from west to east
set row_count [expr {int(floor($tile_h / 0.27)) - 2}]
set row_first(north) [expr {int(ceil($spine_y1 / 0.27)) + 1}]
set row_first(south) 1
set slots {}
for {set bit 0} {$bit <= 512} {incr bit} {
    set half [expr {$bit >= 256 ? "north" : "south"}]
    set slot [expr {$half eq "north" ? $bit - 256 : $bit}]
    set total [expr {$half eq "north" ? 257 : 256}]
    set row [expr {$row_first($half) + $slot * $row_count / $total}]
    set lane [expr {[dict exists $slots $row] ? [llength [dict get $slots $row]] : 0}]
    dict lappend slots $row $bit
    set pass_place($bit) [list $row $lane]
}
if {$row_count < 129} {
    utl::error FLW 32 "a tile row of $row_count rows cannot hold 257 pass-through bits at two a row"
}

proc pass_name {direction bit} {
    return [expr {$bit == 512 ? "pt_${direction}_valid" : "pt_${direction}_data\[$bit\]"}]
}

for {set bit 0} {$bit <= 512} {incr bit} {
    lassign $pass_place($bit) row lane
    set y [expr {floor(($row * 0.27 + 0.135 - 0.016) / 0.064 + 0.5 - $lane) * 0.064 + 0.016}]
    place_pin -pin_name [pass_name in $bit] -layer M6 -location [list 0 $y] -pin_size {0.4 0.032} -force_to_die_boundary
    place_pin -pin_name [pass_name out $bit] -layer M6 -location [list $die_w $y] -pin_size {0.4 0.032} -force_to_die_boundary
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Follow a net from a pin through single-input cells to the first flop of a stage
proc stage_flop {net prefix forward} {
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {$forward != [$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match "${prefix}/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
                return $inst
            }
            set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
            set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $outputs] == 1 && [llength $inputs] == 1} {
                set next [expr {$forward ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
            }
        }
        set net $next
    }
    return ""
}

# A stage flop and the cells of its stage on its data pins
proc stage_cluster {flop prefix} {
    set cluster [list $flop]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $flop && [string match "${prefix}/*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
                lappend cluster $inst
            }
        }
    }
    return $cluster
}

proc channel_row {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= [dbu $x] && [$box xMax] >= [dbu $x] && [$box yMin] <= [dbu $y] && [$box yMax] > [dbu $y]} {
            return $row
        }
    }
    utl::error FLW 33 "no row at $x $y"
}

# Place stage 1 between tiles 0/1 and 4/5, stage 2 between tiles 2/3 and 6/7, each bit in the row of its pins
set placed 0
for {set bit 0} {$bit <= 512} {incr bit} {
    set first [stage_flop [[$block findBTerm [pass_name in $bit]] getNet] u_pass_stage1 1]
    set second [stage_flop [[$block findBTerm [pass_name out $bit]] getNet] u_pass_stage2 0]
    if {$first eq "" || $second eq ""} {
        utl::error FLW 34 "pass-through bit $bit: no stage flop found from its pins"
    }
    lassign $pass_place($bit) row_index lane
    foreach stage {1 2} flop [list $first $second] {
        set left [expr {$stage == 1 ? 0 : 2}]
        set x [expr {([lindex $column_x $left] + $tile_w + [lindex $column_x [expr {$left + 1}]]) / 2}]
        set row [channel_row $x [expr {$row_index * 0.27 + 0.1}]]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]

        # Flops from the west end of the row, drivers from the east end, so that a scan flop still fits.
        # A cell on the flop's output drives a net that crosses one or two tiles with no room for a
        # repeater, so it takes the strongest inverter or buffer of its flavor: with x4 drivers the
        # net from the first stage to the second reached a 951 ps slew at SS, over the 320 ps limit
        # (runs/top-route-third.rst). Other cells of the stage take the x4 size.
        if {$lane == 0} {
            set cursor($stage) [expr {[$box xMin] + $site * 2}]
            set tail($stage) [expr {[$box xMax] - $site * 2}]
        }
        set flop_output [[$flop findITerm QN] getNet]
        foreach inst [stage_cluster $flop "u_pass_stage$stage"] {
            if {$inst ne $flop} {
                set name [[$inst getMaster] getName]
                set drives_out 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] eq $flop_output} {
                        set drives_out 1
                    }
                }
                if {$drives_out && [regsub {^INVx[0-9p]+_} $name {INVx13_} strong]} {
                } elseif {$drives_out && [regsub {^BUFx[0-9p]+f?_} $name {BUFx16f_} strong]} {
                } else {
                    regsub {x[0-9p]+f?_} $name {x4_} strong
                }
                set master [$db findMaster $strong]
                if {$master eq "NULL"} {
                    utl::error FLW 39 "no cell $strong for the pass-through driver [$inst getName]"
                }
                $inst swapMaster $master
            }
            set width [[$inst getMaster] getWidth]
            if {$inst eq $flop} {
                set at $cursor($stage)
                set cursor($stage) [expr {$at + [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] + $site}]
            } else {
                set tail($stage) [expr {$tail($stage) - $width}]
                set at $tail($stage)
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $at [$box yMin]
            $inst setPlacementStatus FIRM
            incr placed
        }
        if {$cursor($stage) > $tail($stage)} {
            utl::error FLW 35 "pass-through row $row_index of stage $stage is full"
        }
    }
}
puts "floorplan: $placed pass-through cells placed in their channels"

# A repeater for each bit between tiles 1 and 2 (and 5 and 6), in the row of its pins. The net from
# the first stage's output cell to the second stage crosses two tiles, 240 um of M6 with no room
# for a buffer over them; the repeater halves it. It takes the first stage's name, since it carries
# that stage's output, so the stage fence, the kept nets and the reports treat it as a stage cell.
set repeated 0
set x [expr {([lindex $column_x 1] + $tile_w + [lindex $column_x 2]) / 2}]
for {set bit 0} {$bit <= 512} {incr bit} {
    set first [stage_flop [[$block findBTerm [pass_name in $bit]] getNet] u_pass_stage1 1]
    set driver ""
    foreach iterm [[[$first findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match u_pass_stage1/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            set driver $inst
        }
    }
    if {$driver eq ""} {
        utl::error FLW 40 "pass-through bit $bit: no output cell on the first stage's flop"
    }
    set outputs [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set net [[lindex $outputs 0] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {![llength $loads] || [llength [$net getBTerms]]} {
        utl::error FLW 41 "pass-through bit $bit: the first stage's output net [$net getName] does not end at the second stage"
    }
    foreach load $loads {
        if {![string match u_pass_stage2/* [[$load getInst] getName]]} {
            utl::error FLW 41 "pass-through bit $bit: the first stage's output net [$net getName] does not end at the second stage"
        }
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> vt
    set master [$db findMaster BUFx12f_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        utl::error FLW 42 "no cell BUFx12f_ASAP7_75t_$vt for the pass-through repeaters"
    }
    set repeater [odb::dbInst_create $block $master u_pass_stage1/repeater_$bit]
    set repeated_net [odb::dbNet_create $block u_pass_stage1/repeated_$bit]
    foreach load $loads {
        $load disconnect
        $load connect $repeated_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    lassign $pass_place($bit) row_index lane
    set row [channel_row $x [expr {$row_index * 0.27 + 0.1}]]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set at [expr {$lane == 0 ? [$box xMin] + $site * 2 : [$box xMax] - $site * 2 - [$master getWidth]}]
    $repeater setOrient [$row getOrient]
    $repeater setLocation $at [$box yMin]
    $repeater setPlacementStatus FIRM
    incr repeated
}
puts "floorplan: $repeated pass-through repeaters placed between tiles 1 and 2 and between tiles 5 and 6"

# Record the cell area of the utilization rule for the floorplan check
odb::dbDoubleProperty_create $block top_cell_area $cell_area

check_macros
write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
