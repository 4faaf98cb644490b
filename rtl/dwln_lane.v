// Channel lane

module dwln_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire [55:0]  push_data,
    output wire         room,
    input  wire         advance,
    input  wire         release_slot,
    input  wire         group_start,
    input  wire [6:0]   select_slot,
    input  wire [6:0]   weight_column,
    output wire         column_present,
    input  wire         shadow_write,
    input  wire [6:0]   shadow_beat,
    input  wire [63:0]  shadow_data,
    input  wire         accumulate_enable,
    input  wire         accumulate_load,
    input  wire         round_enable,
    input  wire [3:0]   shift,
    input  wire [26:0]  round_mask,
    output reg  [127:0] result_word
);

    // Buffer four columns, not two. With three lanes a group's first seven
    // columns are all needed within seven cycles of its start, and a buffer
    // of two stalls every group start by four cycles.
    localparam integer BUFFER_DEPTH = 4;

    genvar e;
    genvar s;
    genvar i;
    genvar r;
    integer n;

    // Column buffer
    reg  [1:0]  buffer_write;
    reg  [1:0]  buffer_read;
    reg  [2:0]  buffer_count;
    wire [55:0] buffer_column [0:BUFFER_DEPTH-1];

    generate
        for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : g_buffer
            wire       entry_clock;
            reg [55:0] column;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (buffer_write == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock)
                column <= push_data;

            assign buffer_column[e] = column;
        end
    endgenerate

    // Window slots
    reg  [6:0]  slot_valid;
    reg  [6:0]  fill_slot;
    wire [55:0] slot_column [0:6];
    wire        fill = (buffer_count != 3'd0) & ~|(slot_valid & fill_slot);
    wire [55:0] buffer_head = buffer_column[buffer_read];

    generate
        for (s = 0; s < 7; s = s + 1) begin : g_slot
            wire       slot_clock;
            reg [55:0] column;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (fill & fill_slot[s]),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock)
                column <= buffer_head;

            assign slot_column[s] = column;
        end
    endgenerate

    // Buffer and slot control
    wire [6:0] released = {7{advance & release_slot}} & select_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
            slot_valid <= 7'd0;
            fill_slot <= 7'b0000001;
        end else begin
            if (push)
                buffer_write <= buffer_write + 2'd1;
            if (fill)
                buffer_read <= buffer_read + 2'd1;
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, fill};
            slot_valid <= (slot_valid | ({7{fill}} & fill_slot)) & ~released;
            if (fill)
                fill_slot <= {fill_slot[5:0], fill_slot[6]};
        end
    end

    assign room = (buffer_count != BUFFER_DEPTH) | fill;
    assign column_present = |(slot_valid & select_slot);

    // Shadow weights and bias
    wire [391:0] shadow_weights;
    wire [23:0]  shadow_bias;

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_shadow
            wire       column_clock;
            reg [55:0] column;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (shadow_write & shadow_beat[i]),
                .test_enable (scan_en),
                .gated_clk   (column_clock)
            );

            always @(posedge column_clock)
                column <= shadow_data[55:0];

            assign shadow_weights[56*i +: 56] = column;

            // Take the bias bytes from beats 0 to 2
            if (i < 3) begin : g_bias
                reg [7:0] bias_byte;

                always @(posedge column_clock)
                    bias_byte <= shadow_data[63:56];

                assign shadow_bias[8*i +: 8] = bias_byte;
            end
        end
    endgenerate

    // Working weights and bias
    wire        copy_clock;
    reg [391:0] working_weights;
    reg [23:0]  working_bias;

    dwln_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (advance & group_start),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
    );

    always @(posedge copy_clock) begin
        working_weights <= shadow_weights;
        working_bias <= shadow_bias;
    end

    // Select stage
    reg [55:0] window_selected;
    reg [55:0] weight_selected;
    reg [55:0] select_pixels;
    reg [55:0] select_weights;

    always @(*) begin
        window_selected = 56'd0;
        weight_selected = 56'd0;
        for (n = 0; n < 7; n = n + 1) begin
            window_selected = window_selected | ({56{select_slot[n]}} & slot_column[n]);
            weight_selected = weight_selected | ({56{weight_column[n]}} & working_weights[56*n +: 56]);
        end
    end

    // Take column 0 from the shadow at a group start, as the copy lands at the
    // same edge. Capture every cycle, because the tags mark the steps taken.
    always @(posedge clk) begin
        select_pixels <= window_selected;
        select_weights <= group_start ? shadow_weights[55:0] : weight_selected;
    end

    // Multiply stage
    reg [111:0] products;

    generate
        for (r = 0; r < 7; r = r + 1) begin : g_row
            always @(posedge clk)
                products[16*r +: 16] <= $signed(select_pixels[8*r +: 8]) * $signed(select_weights[8*r +: 8]);
        end
    endgenerate

    // Accumulate stage
    reg  [25:0] accumulator;
    wire [25:0] accumulate_base = accumulate_load ? {{2{working_bias[23]}}, working_bias} : accumulator;
    wire [25:0] term [0:6];

    generate
        for (r = 0; r < 7; r = r + 1) begin : g_term
            assign term[r] = {{10{products[16*r+15]}}, products[16*r +: 16]};
        end
    endgenerate

    // Reduce three addends to a sum word and a carry word
    function automatic [51:0] carry_save;
        input [25:0] first;
        input [25:0] second;
        input [25:0] third;
        begin
            carry_save[25:0] = first ^ second ^ third;
            carry_save[51:26] = ((first & second) | (first & third) | (second & third)) << 1;
        end
    endfunction

    // Sum the seven products and the base in a carry-save tree, bringing the
    // base in at the second level to keep the load select off the long path
    wire [51:0] level_one_low = carry_save(term[0], term[1], term[2]);
    wire [51:0] level_one_high = carry_save(term[3], term[4], term[5]);
    wire [51:0] level_two_low = carry_save(level_one_low[25:0], level_one_low[51:26], level_one_high[25:0]);
    wire [51:0] level_two_high = carry_save(level_one_high[51:26], term[6], accumulate_base);
    wire [51:0] level_three = carry_save(level_two_low[25:0], level_two_low[51:26], level_two_high[25:0]);
    wire [51:0] level_four = carry_save(level_three[25:0], level_three[51:26], level_two_high[51:26]);

    always @(posedge clk) begin
        if (accumulate_enable)
            accumulator <= level_four[25:0] + level_four[51:26];
    end

    // Round half to even and saturate, deciding the range on the quotient so
    // that only a 16-bit increment remains after the shifter
    wire [26:0] extended = {accumulator, 1'b0};
    wire [26:0] shifted = $signed(extended) >>> shift;
    wire        round_up = shifted[0] & ((|(extended & round_mask)) | shifted[1]);
    wire [25:0] quotient = shifted[26:1];
    wire        above = ~quotient[25] & ((|quotient[24:15]) | (&quotient[14:0]));
    wire        beneath = quotient[25] & ~(&quotient[24:15]);
    wire [15:0] result = above ? 16'h7fff : beneath ? 16'h8000 : quotient[15:0] + {15'd0, round_up};

    // Shift each result into the staging word, lowest pixel first
    wire result_clock;

    dwln_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (round_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock)
        result_word <= {result, result_word[127:16]};

endmodule
