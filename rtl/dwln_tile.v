// Veleta-DWLN tile

module dwln_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         feed_valid,
    output wire         feed_ready,
    input  wire [1:0]   feed_lane,
    input  wire [55:0]  feed_data,
    output wire         param_req,
    input  wire         param_valid,
    input  wire [63:0]  param_data,
    output wire         stage_ce,
    output wire         stage_we,
    output wire [7:0]   stage_addr,
    output wire [127:0] stage_wdata,
    input  wire [127:0] stage_rdata,
    output wire         psum_valid,
    output wire [3:0]   psum_pixel,
    output wire [21:0]  psum_sum,
    output wire [35:0]  psum_sq,
    input  wire         stat_valid,
    input  wire [3:0]   stat_pixel,
    input  wire [23:0]  stat_mean,
    input  wire [15:0]  stat_rstd,
    input  wire [4:0]   stat_shift,
    output wire         norm_valid,
    input  wire         norm_ready,
    output wire [31:0]  norm_data,
    input  wire [4:0]   cfg_groups,
    input  wire [3:0]   cfg_shift,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

`include "dwln_params.vh"

    genvar l;

    // Tile reset
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // Static configuration
    reg [4:0] groups;
    reg [3:0] shift;
    reg [4:0] last_group;
    reg [5:0] last_channel;
    reg [26:0] round_mask;

    always @(posedge clk) begin
        groups <= cfg_groups;
        shift <= cfg_shift;
        last_group <= groups - 5'd1;
        last_channel <= groups * LANES[5:0] - 6'd1;
        round_mask <= ~({27{1'b1}} << shift);
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Unit connections
    wire [LANES-1:0]     lane_room;
    wire [LANES-1:0]     lane_push;
    wire [55:0]          push_data;
    wire                 run_started;
    wire [LANES-1:0]     column_present;
    wire                 advance;
    wire                 release_slot;
    wire                 group_start;
    wire [6:0]           select_slot;
    wire [6:0]           weight_column;
    wire                 accumulate_enable;
    wire                 accumulate_load;
    wire                 round_enable;
    wire                 result_valid;
    wire [3:0]           result_pixel;
    wire [5:0]           result_channel;
    wire                 result_first_group;
    wire                 result_last_group;
    wire                 result_half;
    wire [LANES-1:0]     shadow_write;
    wire [6:0]           shadow_beat;
    wire [63:0]          shadow_data;
    wire                 shadow_full;
    wire                 gamma_beta_request;
    wire                 gamma_beta_grant;
    wire [7:0]           gamma_beta_address;
    wire [127:0]         gamma_beta_word;
    wire [128*LANES-1:0] lane_words;
    wire [16*LANES-1:0]  lane_results;
    wire                 read_request;
    wire [7:0]           read_address;
    wire [2:0]           read_tag;
    wire                 read_grant;
    wire                 read_return;
    wire [2:0]           read_return_tag;
    wire [127:0]         read_data;
    wire                 stats_ready;
    wire [3:0]           read_pixel;
    wire [23:0]          read_mean;
    wire [15:0]          read_rstd;
    wire [4:0]           read_shift;
    wire                 norm_done;

    dwln_feed_port u_feed_port (
        .clk         (clk),
        .rst_n       (reset_n),
        .feed_valid  (feed_valid),
        .feed_ready  (feed_ready),
        .feed_lane   (feed_lane),
        .feed_data   (feed_data),
        .last_group  (last_group),
        .lane_room   (lane_room),
        .lane_push   (lane_push),
        .push_data   (push_data),
        .run_started (run_started)
    );

    dwln_param_port u_param_port (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .param_req          (param_req),
        .param_valid        (param_valid),
        .param_data         (param_data),
        .last_channel       (last_channel),
        .run_started        (run_started),
        .group_copy         (advance & group_start),
        .shadow_write       (shadow_write),
        .shadow_beat        (shadow_beat),
        .shadow_data        (shadow_data),
        .shadow_full        (shadow_full),
        .gamma_beta_request (gamma_beta_request),
        .gamma_beta_grant   (gamma_beta_grant),
        .gamma_beta_address (gamma_beta_address),
        .gamma_beta_word    (gamma_beta_word)
    );

    dwln_step_control u_step_control (
        .clk                (clk),
        .rst_n              (reset_n),
        .last_group         (last_group),
        .column_present     (column_present),
        .shadow_full        (shadow_full),
        .norm_done          (norm_done),
        .advance            (advance),
        .release_slot       (release_slot),
        .group_start        (group_start),
        .select_slot        (select_slot),
        .weight_column      (weight_column),
        .accumulate_enable  (accumulate_enable),
        .accumulate_load    (accumulate_load),
        .round_enable       (round_enable),
        .result_valid       (result_valid),
        .result_pixel       (result_pixel),
        .result_channel     (result_channel),
        .result_first_group (result_first_group),
        .result_last_group  (result_last_group),
        .result_half        (result_half)
    );

    // Lanes
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            dwln_lane u_lane (
                .clk               (clk),
                .rst_n             (reset_n),
                .scan_en           (scan_en),
                .push              (lane_push[l]),
                .push_data         (push_data),
                .room              (lane_room[l]),
                .advance           (advance),
                .release_slot      (release_slot),
                .group_start       (group_start),
                .select_slot       (select_slot),
                .weight_column     (weight_column),
                .column_present    (column_present[l]),
                .shadow_write      (shadow_write[l]),
                .shadow_beat       (shadow_beat),
                .shadow_data       (shadow_data),
                .accumulate_enable (accumulate_enable),
                .accumulate_load   (accumulate_load),
                .round_enable      (round_enable),
                .shift             (shift),
                .round_mask        (round_mask),
                .result_word       (lane_words[128*l +: 128])
            );

            assign lane_results[16*l +: 16] = lane_words[128*l+112 +: 16];
        end
    endgenerate

    dwln_psum u_psum (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .result_valid       (result_valid),
        .result_pixel       (result_pixel),
        .result_first_group (result_first_group),
        .result_last_group  (result_last_group),
        .lane_results       (lane_results),
        .psum_valid         (psum_valid),
        .psum_pixel         (psum_pixel),
        .psum_sum           (psum_sum),
        .psum_sq            (psum_sq)
    );

    dwln_stage_port u_stage_port (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .result_valid       (result_valid),
        .result_pixel       (result_pixel),
        .result_channel     (result_channel),
        .result_half        (result_half),
        .lane_words         (lane_words),
        .gamma_beta_request (gamma_beta_request),
        .gamma_beta_address (gamma_beta_address),
        .gamma_beta_word    (gamma_beta_word),
        .gamma_beta_grant   (gamma_beta_grant),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_tag           (read_tag),
        .read_grant         (read_grant),
        .read_return        (read_return),
        .read_return_tag    (read_return_tag),
        .read_data          (read_data),
        .stage_ce           (stage_ce),
        .stage_we           (stage_we),
        .stage_addr         (stage_addr),
        .stage_wdata        (stage_wdata),
        .stage_rdata        (stage_rdata)
    );

    dwln_stat_table u_stat_table (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .stat_valid  (stat_valid),
        .stat_pixel  (stat_pixel),
        .stat_mean   (stat_mean),
        .stat_rstd   (stat_rstd),
        .stat_shift  (stat_shift),
        .run_done    (norm_done),
        .read_pixel  (read_pixel),
        .stats_ready (stats_ready),
        .read_mean   (read_mean),
        .read_rstd   (read_rstd),
        .read_shift  (read_shift)
    );

    dwln_normalizer u_normalizer (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .stats_ready     (stats_ready),
        .last_channel    (last_channel),
        .read_pixel      (read_pixel),
        .read_mean       (read_mean),
        .read_rstd       (read_rstd),
        .read_shift      (read_shift),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_tag        (read_tag),
        .read_grant      (read_grant),
        .read_return     (read_return),
        .read_return_tag (read_return_tag),
        .read_data       (read_data),
        .norm_valid      (norm_valid),
        .norm_ready      (norm_ready),
        .norm_data       (norm_data),
        .run_done        (norm_done)
    );

endmodule
