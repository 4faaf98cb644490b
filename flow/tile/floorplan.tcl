# Tile floorplan

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set_thread_count 8

# Read the netlist
read_kit_lefs
read_kit_libs SS
read_verilog $build/synth.v
link_design dwln_tile
read_sdc_strict constraints/dwln_tile_func.sdc
set block [ord::get_db_block]

# Size the core from the cell area after scan replacement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
    }
}
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row [expr {[$site_master getHeight] / double($dbu)}]
set site [expr {[$site_master getWidth] / double($dbu)}]
set core_height [expr {$row * round(sqrt($cell_area / $tile_utilization / $tile_aspect) / $row)}]
set core_width [expr {$site * round($cell_area / $tile_utilization / $core_height / $site)}]
puts [format "floorplan: %d cells, %d flops, %.1f um2 after scan replacement" [llength [$block getInsts]] $flops $cell_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_width + 2 * $tile_margin}] [expr {$core_height + 2 * $tile_margin}]]

# Create the die, core and rows
set die_width [expr {$core_width + 2 * $tile_margin}]
set die_height [expr {$core_height + 2 * $tile_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $tile_margin $tile_margin [expr {$tile_margin + $core_width}] [expr {$tile_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
kit_settings $max_routing_layer

# Order the signal pins by port, then by bit
set pins {}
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
    if {![llength $bits]} {
        utl::error FLW 10 "port $port is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend pins [lindex $bit 1]
    }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    utl::error FLW 11 "[llength [$block getBTerms]] ports, [llength $pins] in the pin order"
}

# Spread the pins evenly over the south edge on the pin layer's tracks
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set pitch [expr {$core_width / [llength $pins]}]
if {$pitch < 2 * $track_pitch} {
    utl::error FLW 12 "[llength $pins] pins do not fit on a $core_width um edge"
}
set index 0
foreach pin $pins {
    set x [expr {$tile_margin + ($index + 0.5) * $pitch}]
    set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.12] -pin_size {0.024 0.24}
    incr index
}
puts [format "floorplan: %d pins on the south edge at %.3f um" [llength $pins] $pitch]

# Insert well taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
