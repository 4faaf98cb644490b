// Veleta-DWLN top

module dwln_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         act_valid,
    output wire         act_ready,
    input  wire [511:0] act_data,
    input  wire         wgt_valid,
    output wire         wgt_ready,
    input  wire [63:0]  wgt_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last,
    input  wire         pt_in_valid,
    input  wire [511:0] pt_in_data,
    output wire         pt_out_valid,
    output wire [511:0] pt_out_data,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Core reset
    wire core_synced_n;
    wire core_reset_n;

    dwln_reset_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .synced_n (core_synced_n),
        .reset_n  (core_reset_n)
    );

    // Pass-through bus
    wire         pass_valid;
    wire [511:0] pass_data;

    dwln_pass_stage u_pass_stage1 (
        .clk       (clk),
        .in_valid  (pt_in_valid),
        .in_data   (pt_in_data),
        .out_valid (pass_valid),
        .out_data  (pass_data)
    );

    dwln_pass_stage u_pass_stage2 (
        .clk       (clk),
        .in_valid  (pass_valid),
        .in_data   (pass_data),
        .out_valid (pt_out_valid),
        .out_data  (pt_out_data)
    );

    // Configuration and apply
    wire       request;
    wire [8:0] request_channels;
    wire [3:0] request_shift;
    wire [4:0] request_groups;
    wire       acknowledge;
    wire       snapshot_request;
    wire       snapshot_acknowledge;
    wire       snapshot_configured;
    wire [7:0] snapshot_loop;
    wire [8:0] snapshot_applied;

    dwln_config u_config (
        .clk                  (cfg_clk),
        .rst_n                (cfg_rst_n),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .request              (request),
        .request_channels     (request_channels),
        .request_shift        (request_shift),
        .request_groups       (request_groups),
        .acknowledge          (acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_configured  (snapshot_configured),
        .snapshot_loop        (snapshot_loop),
        .snapshot_applied     (snapshot_applied)
    );

    wire [8:0] cfg_channels;
    wire [3:0] cfg_shift;
    wire [4:0] cfg_groups;
    wire [7:0] stats_loop_max;
    wire       run_start;
    wire       run_done;
    wire       reorder_empty;
    wire       feeder_at_boundary;
    wire       weights_done;
    wire       apply;
    wire       hold_next;
    wire       act_open;

    dwln_core_control u_core_control (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .request              (request),
        .request_channels     (request_channels),
        .request_shift        (request_shift),
        .request_groups       (request_groups),
        .acknowledge          (acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_configured  (snapshot_configured),
        .snapshot_loop        (snapshot_loop),
        .snapshot_applied     (snapshot_applied),
        .stats_loop_max       (stats_loop_max),
        .run_start            (run_start),
        .run_done             (run_done),
        .reorder_empty        (reorder_empty),
        .feeder_at_boundary   (feeder_at_boundary),
        .weights_done         (weights_done),
        .cfg_channels         (cfg_channels),
        .cfg_shift            (cfg_shift),
        .cfg_groups           (cfg_groups),
        .apply                (apply),
        .hold_next            (hold_next),
        .act_open             (act_open)
    );

    // Activation feeder
    wire [7:0]   feed_valid;
    wire [7:0]   feed_ready;
    wire [1:0]   feed_lane;
    wire [447:0] feed_data;

    dwln_feeder u_feeder (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .port_open   (core_synced_n),
        .cfg_groups  (cfg_groups),
        .act_open    (act_open),
        .hold_next   (hold_next),
        .act_valid   (act_valid),
        .act_data    (act_data),
        .act_ready   (act_ready),
        .feed_valid  (feed_valid),
        .feed_ready  (feed_ready),
        .feed_lane   (feed_lane),
        .feed_data   (feed_data),
        .run_start   (run_start),
        .at_boundary (feeder_at_boundary)
    );

    // Weight records
    wire [7:0]   param_req;
    wire [7:0]   param_valid;
    wire [511:0] param_data;

    dwln_param_store u_param_store (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .port_open    (core_synced_n),
        .cfg_groups   (cfg_groups),
        .apply        (apply),
        .wgt_valid    (wgt_valid),
        .wgt_data     (wgt_data),
        .wgt_ready    (wgt_ready),
        .weights_done (weights_done),
        .param_req    (param_req),
        .param_valid  (param_valid),
        .param_data   (param_data)
    );

    // Statistics
    wire [7:0]   psum_valid;
    wire [31:0]  psum_pixel;
    wire [175:0] psum_sum;
    wire [287:0] psum_sq;
    wire         stat_valid;
    wire [3:0]   stat_pixel;
    wire [23:0]  stat_mean;
    wire [15:0]  stat_rstd;
    wire [4:0]   stat_shift;

    dwln_stats u_stats (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .cfg_channels   (cfg_channels),
        .psum_valid     (psum_valid),
        .psum_pixel     (psum_pixel),
        .psum_sum       (psum_sum),
        .psum_sq        (psum_sq),
        .stat_valid     (stat_valid),
        .stat_pixel     (stat_pixel),
        .stat_mean      (stat_mean),
        .stat_rstd      (stat_rstd),
        .stat_shift     (stat_shift),
        .stats_loop_max (stats_loop_max)
    );

    // Spine column register of the statistics broadcast
    reg        column_stat_valid;
    reg [3:0]  column_stat_pixel;
    reg [23:0] column_stat_mean;
    reg [15:0] column_stat_rstd;
    reg [4:0]  column_stat_shift;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            column_stat_valid <= 1'b0;
        end else begin
            column_stat_valid <= stat_valid;
        end
    end

    always @(posedge clk) begin
        column_stat_pixel <= stat_pixel;
        column_stat_mean <= stat_mean;
        column_stat_rstd <= stat_rstd;
        column_stat_shift <= stat_shift;
    end

    // Reorder and output
    wire [7:0]   norm_valid;
    wire [7:0]   norm_ready;
    wire [255:0] norm_data;
    wire         reorder_valid;

    dwln_reorder u_reorder (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .cfg_groups   (cfg_groups),
        .norm_valid   (norm_valid),
        .norm_data    (norm_data),
        .norm_ready   (norm_ready),
        .out_valid    (reorder_valid),
        .out_data     (out_data),
        .out_last     (out_last),
        .out_ready    (out_ready & core_synced_n),
        .run_done     (run_done),
        .empty        (reorder_empty)
    );

    // Close the output while the core is in reset
    assign out_valid = reorder_valid & core_synced_n;

    // Chain the tiles' scan ports in tile order
    wire [71:0] scan_chain;

    assign scan_chain[7:0] = scan_in;
    assign scan_out = scan_chain[71:64];

    // Tiles and staging banks
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            wire         stage_ce;
            wire         stage_we;
            wire [7:0]   stage_addr;
            wire [127:0] stage_wdata;
            wire [127:0] stage_rdata;

            dwln_tile u_tile (
                .clk         (clk),
                .rst_n       (core_reset_n),
                .feed_valid  (feed_valid[t]),
                .feed_ready  (feed_ready[t]),
                .feed_lane   (feed_lane),
                .feed_data   (feed_data[56 * t +: 56]),
                .param_req   (param_req[t]),
                .param_valid (param_valid[t]),
                .param_data  (param_data[64 * t +: 64]),
                .stage_ce    (stage_ce),
                .stage_we    (stage_we),
                .stage_addr  (stage_addr),
                .stage_wdata (stage_wdata),
                .stage_rdata (stage_rdata),
                .psum_valid  (psum_valid[t]),
                .psum_pixel  (psum_pixel[4 * t +: 4]),
                .psum_sum    (psum_sum[22 * t +: 22]),
                .psum_sq     (psum_sq[36 * t +: 36]),
                .stat_valid  (column_stat_valid),
                .stat_pixel  (column_stat_pixel),
                .stat_mean   (column_stat_mean),
                .stat_rstd   (column_stat_rstd),
                .stat_shift  (column_stat_shift),
                .norm_valid  (norm_valid[t]),
                .norm_ready  (norm_ready[t]),
                .norm_data   (norm_data[32 * t +: 32]),
                .cfg_groups  (cfg_groups),
                .cfg_shift   (cfg_shift),
                .scan_en     (scan_en),
                .scan_in     (scan_chain[8 * t +: 8]),
                .scan_out    (scan_chain[8 * t + 8 +: 8])
            );

            dwln_sram_256x128 u_stage_bank (
                .clk   (clk),
                .ce    (stage_ce),
                .we    (stage_we),
                .addr  (stage_addr),
                .wdata (stage_wdata),
                .rdata (stage_rdata)
            );
        end
    endgenerate

endmodule
