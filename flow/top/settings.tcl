# Top flow settings

# Views of the hardened tile
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/views"}]

# Floorplan
set top_utilization 0.52
set stage_channel 4.0
# The channel between tiles 1 and 2 (and 5 and 6) holds a repeater for each pass-through bit: the
# net from the first stage to the second crosses two tiles, and with one driver it reached 801 ps
# of slew at SS against the 320 ps limit (runs/top-route-fourth.rst). 3 um leaves rows of 2.57 um
# between the tiles' halos, wide enough that a VDD and VSS pair of the 2.16 um M5 strap pattern
# always crosses them.
set repeater_channel 3.0
set spine_margin 1.0

# A routing band above and below every spine SRAM, counted as the SRAM's halo. The SRAMs block M1 to
# M4 over their whole height, so without the bands M6 alone carries the east-west buses over them,
# and the centre needs about 1,500 tracks where M6 has about 1,300 (runs/top-route-congestion.rst).
# Each band adds M2, M4 and M6 tracks along the whole spine.
set sram_band 6.0
set strip_minimum 3.0
set gap_minimum 3.0
set side_halo 0.216

# Rows stay 1.08 um from a tile's pin edge, where the M5 straps stop short of the tile's pins
set tile_halo 1.08
set max_routing_layer M7

# Spine gaps, west to east, and the units that each holds, by instance name prefix. Every column
# gap takes the statistics column of its two tiles. The two reorder macros face each other across
# the centre_west gap, which holds the reorder unit and its gathers, the feeder, the weight load,
# the core control and column 1's statistics registers, so that the reorder unit's write data
# reaches both macros' pins without crossing either (runs/top-route-eighth.rst), and the stream
# pins stand over a gap as wide as the eighth top's (runs/top-route-ninth.rst). The statistics
# unit lies east of the pair. Cells that match no prefix stay in centre_west.
set gap_units {
    configuration {u_config/}
    distributor_0 {u_param_store/u_distributor_0/}
    column_0 {u_stats/g_column[0]. u_stats/g_column[4].}
    distributor_1 {u_param_store/u_distributor_1/}
    centre_west {u_stats/g_column[1]. u_stats/g_column[5]. u_feeder/ u_core_control/ u_reorder/ u_param_store/}
    centre_east {u_stats/}
    distributor_2 {u_param_store/u_distributor_2/}
    column_2 {u_stats/g_column[2]. u_stats/g_column[6].}
    distributor_3 {u_param_store/u_distributor_3/}
    column_3 {u_stats/g_column[3]. u_stats/g_column[7].}
}
set gap_default centre_west

# The gap that an instance belongs to: the longest prefix that matches its name
proc gap_of {name} {
    global gap_units gap_default
    set name [string map {\\ {}} $name]
    set best $gap_default
    set length 0
    dict for {gap prefixes} $gap_units {
        foreach prefix $prefixes {
            if {[string length $prefix] > $length && [string equal -length [string length $prefix] $prefix $name]} {
                set best $gap
                set length [string length $prefix]
            }
        }
    }
    return $best
}

# The gap of a placed cell. The parameter store copies each distributor's 64 bits to the south tile
# of its column through a buffer at the store's own level, which the unit table would put in
# centre_west: on the centre floorplan every parameter bit for tiles 4 to 7 then ran from its
# distributor to the centre and back, 115 crossings at distributor 1's gap (runs/top-overflow-map.rst).
# A buffer there that a distributor drives goes to that distributor's gap.
proc gap_of_cell {inst} {
    set name [$inst getName]
    if {[regexp {^u_param_store/[^/]+$} $name] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [regexp {^u_param_store/u_distributor_([0-3])/} [[$other getInst] getName] - column]} {
                    return distributor_$column
                }
            }
        }
    }
    return [gap_of $name]
}

# Pins: streams three M7 tracks apart, the activation and weight streams two, the ring four M6
# tracks apart
set stream_pitch 0.192
set feed_pitch 0.128
set ring_pitch 0.256

# Power grid
set supply_nets {VDD VSS}

# Placement: the Nesterov placer's target density. At 0.75 the top of the centre_west gap, under the
# stream pins, was 73 to 77% full after placement and 85 to 95% after the tree's hold repair, where
# the global router found its overflow (runs/top-route-second.rst).
set place_density 0.70

# After the Nesterov step each gap takes cells up to this share of its rows (ahead of repair and
# the tree stage, which added 10 and 9 points in centre_west)
set gap_fill 0.62

# Hold margin on the activation and weight streams' input paths at the tree stage, against the
# routed wires and tree (flow/top/cts.tcl)
set hold_port_margin 50

# Hold margin on the pass-through inputs' paths at the tree stage (flow/top/cts.tcl)
set hold_pass_margin 35

# Global routing. Signals use M2 to M7 and clocks M3 to M7; over a tile only M6 and M7 are free,
# since its abstract blocks M1 to M5, and M8 and M9 carry the supply alone. Over the SRAMs, which
# fill the spine's height and block M1 to M4, M6 is the only horizontal layer left, so M6 and M7,
# which carry few pins, keep all their tracks (runs/top-route-congestion.rst). The adjustments live
# in the router's session, so every stage that routes globally sets them: the route stage's
# incremental routes once ran without them, and its detailed route then started from 64,031
# violations against 35,728 without the repair (runs/top-route-centre.rst). Returns the number of
# strips.
proc global_route_settings {} {
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0

    # Take M3 out of the staging banks' pin-access strips. A staging net runs from a bank pin on M4 to
    # a tile pin on M5, and the router keeps a net on and above its lowest pin layer, so these nets
    # cannot use M3, while the 2-D plan counted M3's tracks in the strips and packed them there. On
    # the eighth top that left 1,049 of the 1,050 M5 and all 848 M7 overflow within 0.6 um of the
    # eight banks' pin edges, at a vertical 2-D overflow of zero (runs/top-overflow-map.rst).
    set block [ord::get_db_block]
    set strips 0
    set strip_width [ord::microns_to_dbu 4.968]
    foreach bank [$block getInsts] {
        if {![string match *u_stage_bank/u_macro [$bank getName]]} {
            continue
        }
        set box [$bank getBBox]
        set pin_x [[[$bank findITerm ce_in] getBBox] xMin]
        set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
        set x0 [expr {$west ? [$box xMin] - $strip_width : [$box xMax]}]
        set x1 [expr {$west ? [$box xMin] : [$box xMax] + $strip_width}]
        set_global_routing_region_adjustment [lmap value [list $x0 [$box yMin] $x1 [$box yMax]] {ord::dbu_to_microns $value}] \
            -layer M3 -adjustment 0.9
        incr strips
    }
    if {$strips != 8} {
        utl::error FLW 60 "found $strips staging banks' pin strips, expected 8"
    }
    return $strips
}
