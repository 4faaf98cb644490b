# Tile sources

TILE_MODULES = dwln_tile dwln_lane dwln_step_control dwln_feed_port dwln_param_port \
    dwln_psum dwln_stage_port dwln_stat_table dwln_normalizer
