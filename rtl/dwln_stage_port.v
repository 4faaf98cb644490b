// Staging bank port

module dwln_stage_port (
    clk,
    rst_n,
    scan_en,
    result_valid,
    result_pixel,
    result_channel,
    result_half,
    lane_words,
    gamma_beta_request,
    gamma_beta_address,
    gamma_beta_word,
    gamma_beta_grant,
    read_request,
    read_address,
    read_tag,
    read_grant,
    read_return,
    read_return_tag,
    read_data,
    stage_ce,
    stage_we,
    stage_addr,
    stage_wdata,
    stage_rdata
);

`include "dwln_params.vh"

    input                  clk;
    input                  rst_n;
    input                  scan_en;
    input                  result_valid;
    input  [3:0]           result_pixel;
    input  [5:0]           result_channel;
    input                  result_half;
    input  [128*LANES-1:0] lane_words;
    input                  gamma_beta_request;
    input  [7:0]           gamma_beta_address;
    input  [127:0]         gamma_beta_word;
    output                 gamma_beta_grant;
    input                  read_request;
    input  [7:0]           read_address;
    input  [2:0]           read_tag;
    output                 read_grant;
    output reg             read_return;
    output reg [2:0]       read_return_tag;
    output [127:0]         read_data;
    output reg             stage_ce;
    output reg             stage_we;
    output reg [7:0]       stage_addr;
    output reg [127:0]     stage_wdata;
    input  [127:0]         stage_rdata;

    // Lane words due after pixels 7 and 15
    reg       lane_busy;
    reg [1:0] lane;
    reg       word_half;
    reg [5:0] word_channel;
    reg       word_upper;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_busy <= 1'b0;
            lane <= 2'd0;
        end else if (result_valid & (result_pixel[2:0] == 3'd7)) begin
            lane_busy <= 1'b1;
            lane <= 2'd0;
        end else if (lane_busy & (lane == LANES - 1)) begin
            lane_busy <= 1'b0;
        end else if (lane_busy) begin
            lane <= lane + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (result_valid & (result_pixel[2:0] == 3'd7)) begin
            word_half <= result_half;
            word_channel <= result_channel;
            word_upper <= result_pixel[3];
        end
    end

    // Give lane words first place, then gamma and beta, then reads
    wire [5:0] lane_channel = word_channel + {4'd0, lane};
    assign gamma_beta_grant = ~lane_busy & gamma_beta_request;
    assign read_grant = ~lane_busy & ~gamma_beta_request & read_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_ce <= 1'b0;
            stage_we <= 1'b0;
        end else begin
            stage_ce <= lane_busy | gamma_beta_request | read_request;
            stage_we <= lane_busy | gamma_beta_request;
        end
    end

    always @(posedge clk) begin
        if (lane_busy)
            stage_addr <= {word_half, lane_channel, word_upper};
        else if (gamma_beta_request)
            stage_addr <= gamma_beta_address;
        else
            stage_addr <= read_address;
    end

    // Write data
    wire write_clock;

    dwln_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (lane_busy | gamma_beta_request),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock)
        stage_wdata <= lane_busy ? lane_words[128*lane +: 128] : gamma_beta_word;

    // Read return, two cycles after the read leaves
    reg       read_sent;
    reg [2:0] sent_tag;
    reg       read_arrived;
    reg [2:0] arrived_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
            read_arrived <= 1'b0;
            read_return <= 1'b0;
        end else begin
            read_sent <= read_grant;
            read_arrived <= read_sent;
            read_return <= read_arrived;
        end
    end

    always @(posedge clk) begin
        sent_tag <= read_tag;
        arrived_tag <= sent_tag;
        read_return_tag <= arrived_tag;
    end

    // Capture read data with no logic ahead of the register
    wire       read_clock;
    reg [127:0] read_word;

    dwln_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_arrived),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock)
        read_word <= stage_rdata;

    assign read_data = read_word;

endmodule
