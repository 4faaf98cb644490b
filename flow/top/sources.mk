# Top sources

TOP_MODULES = dwln_top dwln_reset_sync dwln_pass_stage dwln_config dwln_core_control dwln_feeder \
    dwln_param_store dwln_param_distributor dwln_stats dwln_stats_column dwln_stats_sum dwln_stats_scale \
    dwln_stats_square dwln_rsqrt dwln_rsqrt_newton dwln_loop_meter \
    dwln_reorder dwln_reorder_gather dwln_out_skid dwln_sram_256x256 dwln_sram_256x128
TOP_VIEWS = flow/common/synth/dwln_clock_gate.v flow/common/synth/dwln_sync.v
