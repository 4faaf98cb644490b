# Tile flow settings

# Floorplan
set tile_utilization 0.60
set tile_aspect 1.5
set tile_margin 0.54
set max_routing_layer M5
set pin_layer M5

# Signal pins along the south edge, west to east, each bus from bit 0
set port_order {
    clk rst_n feed_valid feed_ready feed_lane feed_data param_req param_valid param_data
    stage_ce stage_we stage_addr stage_wdata stage_rdata
    psum_valid psum_pixel psum_sum psum_sq
    stat_valid stat_pixel stat_mean stat_rstd stat_shift
    norm_valid norm_ready norm_data cfg_groups cfg_shift
    scan_en scan_in scan_out
}

# Power grid
set supply_nets {VDD VSS}

# Scan
set scan_flop SDFH
set scan_chains 8

# Placement
set place_density 0.70
