// Pixel partial sums

module dwln_psum (
    clk,
    rst_n,
    scan_en,
    result_valid,
    result_pixel,
    result_first_group,
    result_last_group,
    lane_results,
    psum_valid,
    psum_pixel,
    psum_sum,
    psum_sq
);

`include "dwln_params.vh"

    input                 clk;
    input                 rst_n;
    input                 scan_en;
    input                 result_valid;
    input  [3:0]          result_pixel;
    input                 result_first_group;
    input                 result_last_group;
    input  [16*LANES-1:0] lane_results;
    output reg            psum_valid;
    output reg [3:0]      psum_pixel;
    output reg [21:0]     psum_sum;
    output reg [35:0]     psum_sq;

    genvar e;
    integer l;

    // Walk the lanes of a finished pixel, one a cycle
    reg [LANES-1:0] lane_select;
    reg [3:0]       held_pixel;
    reg             held_first;
    reg             held_last;

    always @(posedge clk) begin
        if (!rst_n)
            lane_select <= {LANES{1'b0}};
        else
            lane_select <= {lane_select[LANES-2:0], result_valid};
    end

    always @(posedge clk) begin
        if (result_valid) begin
            held_pixel <= result_pixel;
            held_first <= result_first_group;
            held_last <= result_last_group;
        end
    end

    // Sample stage
    reg [15:0] lane_value;
    reg        sample_valid;
    reg [3:0]  sample_pixel;
    reg        sample_first;
    reg        sample_last;
    reg [15:0] sample_value;

    always @(*) begin
        lane_value = 16'd0;
        for (l = 0; l < LANES; l = l + 1)
            lane_value = lane_value | ({16{lane_select[l]}} & lane_results[16*l +: 16]);
    end

    always @(posedge clk) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= |lane_select;
    end

    always @(posedge clk) begin
        sample_pixel <= held_pixel;
        sample_first <= held_first & lane_select[0];
        sample_last <= held_last & lane_select[LANES-1];
        sample_value <= lane_value;
    end

    // Square in three byte products
    reg        part_valid;
    reg [3:0]  part_pixel;
    reg        part_first;
    reg        part_last;
    reg [15:0] part_value;
    reg [14:0] high_square;
    reg [16:0] cross_product;
    reg [15:0] low_square;

    always @(posedge clk) begin
        if (!rst_n)
            part_valid <= 1'b0;
        else
            part_valid <= sample_valid;
    end

    always @(posedge clk) begin
        part_pixel <= sample_pixel;
        part_first <= sample_first;
        part_last <= sample_last;
        part_value <= sample_value;
        high_square <= $signed(sample_value[15:8]) * $signed(sample_value[15:8]);
        cross_product <= $signed(sample_value[15:8]) * $signed({1'b0, sample_value[7:0]});
        low_square <= sample_value[7:0] * sample_value[7:0];
    end

    // Sum the square and read the pixel's running sums
    reg        square_valid;
    reg [3:0]  square_pixel;
    reg        square_last;
    reg [15:0] square_value;
    reg [30:0] square;
    reg [21:0] base_sum;
    reg [35:0] base_sq;

    wire [21:0] entry_sum [0:15];
    wire [35:0] entry_sq [0:15];
    wire [21:0] total_sum = base_sum + {{6{square_value[15]}}, square_value};
    wire [35:0] total_sq = base_sq + {5'd0, square};

    // Forward the sums being written, as the lanes of one pixel follow each other
    wire forward = square_valid & (square_pixel == part_pixel);

    always @(posedge clk) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= part_valid;
    end

    always @(posedge clk) begin
        square_pixel <= part_pixel;
        square_last <= part_last;
        square_value <= part_value;
        square <= {high_square[14:0], 16'd0} + ({{14{cross_product[16]}}, cross_product} << 9) + {15'd0, low_square};
        if (part_first) begin
            base_sum <= 22'd0;
            base_sq <= 36'd0;
        end else if (forward) begin
            base_sum <= total_sum;
            base_sq <= total_sq;
        end else begin
            base_sum <= entry_sum[part_pixel];
            base_sq <= entry_sq[part_pixel];
        end
    end

    // Accumulate stage
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_pixel
            wire       entry_clock;
            reg [21:0] sum;
            reg [35:0] sum_sq;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (square_valid & (square_pixel == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                sum <= total_sum;
                sum_sq <= total_sq;
            end

            assign entry_sum[e] = sum;
            assign entry_sq[e] = sum_sq;
        end
    endgenerate

    // Present a pixel after its last channel
    always @(posedge clk) begin
        if (!rst_n)
            psum_valid <= 1'b0;
        else
            psum_valid <= square_valid & square_last;
    end

    always @(posedge clk) begin
        if (square_valid & square_last) begin
            psum_pixel <= square_pixel;
            psum_sum <= total_sum;
            psum_sq <= total_sq;
        end
    end

endmodule
