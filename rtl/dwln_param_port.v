// Parameter port

module dwln_param_port (
    clk,
    rst_n,
    scan_en,
    param_req,
    param_valid,
    param_data,
    last_channel,
    run_started,
    group_copy,
    shadow_write,
    shadow_beat,
    shadow_data,
    shadow_full,
    gamma_beta_request,
    gamma_beta_grant,
    gamma_beta_address,
    gamma_beta_word
);

`include "dwln_params.vh"

    input              clk;
    input              rst_n;
    input              scan_en;
    output reg         param_req;
    input              param_valid;
    input  [63:0]      param_data;
    input  [5:0]       last_channel;
    input              run_started;
    input              group_copy;
    output [LANES-1:0] shadow_write;
    output [6:0]       shadow_beat;
    output [63:0]      shadow_data;
    output             shadow_full;
    output reg         gamma_beta_request;
    input              gamma_beta_grant;
    output reg [7:0]   gamma_beta_address;
    output [127:0]     gamma_beta_word;

    genvar f;

    // Pin registers
    reg        beat_valid;
    reg [63:0] beat_data;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= param_valid;
    end

    always @(posedge clk)
        beat_data <= param_data;

    // Record sequence
    reg             waiting;
    reg [6:0]       beat;
    reg [5:0]       record;
    reg [LANES-1:0] record_lane;
    reg             half;
    reg             run_admitted;
    reg [LANES-1:0] filled;

    wire lane_filled = |(filled & record_lane);
    wire taken = beat_valid & waiting;
    wire record_done = taken & beat[6];
    wire last_record = record == last_channel;

    // Request a run's first record only once that run's first beat is in,
    // so that no record of a layer is fetched before its weights are loaded
    wire start = ~waiting & ~lane_filled & ~gamma_beta_request & ((record != 6'd0) | run_admitted);

    always @(posedge clk) begin
        if (!rst_n) begin
            param_req <= 1'b0;
            waiting <= 1'b0;
            beat <= 7'b0000001;
            record <= 6'd0;
            record_lane <= {{(LANES-1){1'b0}}, 1'b1};
            half <= 1'b0;
            run_admitted <= 1'b0;
            filled <= {LANES{1'b0}};
        end else begin
            param_req <= start;
            run_admitted <= run_started | (run_admitted & ~(start & (record == 6'd0)));
            filled <= (filled & ~{LANES{group_copy}}) | ({LANES{record_done}} & record_lane);
            if (start)
                waiting <= 1'b1;
            else if (record_done)
                waiting <= 1'b0;
            if (taken)
                beat <= {beat[5:0], beat[6]};
            if (record_done & last_record) begin
                record <= 6'd0;
                half <= ~half;
            end else if (record_done) begin
                record <= record + 6'd1;
            end
            if (record_done)
                record_lane <= {record_lane[LANES-2:0], record_lane[LANES-1]};
        end
    end

    assign shadow_write = {LANES{taken}} & record_lane;
    assign shadow_beat = beat;
    assign shadow_data = beat_data;
    assign shadow_full = &filled;

    // Gamma and beta words
    generate
        for (f = 0; f < 4; f = f + 1) begin : g_gamma_beta
            wire       field_clock;
            reg [31:0] field;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (taken & (record[1:0] == f) & (|beat[6:3])),
                .test_enable (scan_en),
                .gated_clk   (field_clock)
            );

            // Take gamma from beats 3 and 4 and beta from beats 5 and 6
            always @(posedge field_clock) begin
                if (beat[3])
                    field[7:0] <= beat_data[63:56];
                if (beat[4])
                    field[15:8] <= beat_data[63:56];
                if (beat[5])
                    field[23:16] <= beat_data[63:56];
                if (beat[6])
                    field[31:24] <= beat_data[63:56];
            end

            assign gamma_beta_word[32*f +: 32] = field;
        end
    endgenerate

    // Write a word once its fourth channel or the run's last is in
    always @(posedge clk) begin
        if (!rst_n)
            gamma_beta_request <= 1'b0;
        else if (record_done & ((record[1:0] == 2'd3) | last_record))
            gamma_beta_request <= 1'b1;
        else if (gamma_beta_grant)
            gamma_beta_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (record_done)
            gamma_beta_address <= {half, 7'd96 + {3'd0, record[5:2]}};
    end

endmodule
