// Normalizer

module dwln_normalizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         stats_ready,
    input  wire [5:0]   last_channel,
    output wire [3:0]   read_pixel,
    input  wire [23:0]  read_mean,
    input  wire [15:0]  read_rstd,
    input  wire [4:0]   read_shift,
    output wire         read_request,
    output wire [7:0]   read_address,
    output wire [2:0]   read_tag,
    input  wire         read_grant,
    input  wire         read_return,
    input  wire [2:0]   read_return_tag,
    input  wire [127:0] read_data,
    output reg          norm_valid,
    input  wire         norm_ready,
    output reg  [31:0]  norm_data,
    output wire         run_done
);

    genvar q;
    integer n;
    integer m;

    // Read sequence: gamma and beta, pixels 0 to 7, pixels 8 to 15
    reg       half;
    reg [5:0] read_channel;
    reg [2:0] read_phase;
    reg       reads_done;
    reg       gamma_beta_busy;
    reg       word_busy;

    wire phase_free = read_phase[0] ? ~gamma_beta_busy : ~word_busy;
    wire [6:0] gamma_beta_index = 7'd96 + {3'd0, read_channel[5:2]};

    assign read_request = stats_ready & ~reads_done & phase_free;
    assign read_address = read_phase[0] ? {half, gamma_beta_index} : {half, read_channel, read_phase[2]};
    assign read_tag = {read_phase[0], read_channel[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_channel <= 6'd0;
            read_phase <= 3'b001;
            reads_done <= 1'b0;
        end else if (run_done) begin
            reads_done <= 1'b0;
        end else if (read_grant) begin
            read_phase <= {read_phase[1:0], read_phase[2]};
            if (read_phase[2] & (read_channel == last_channel)) begin
                read_channel <= 6'd0;
                reads_done <= 1'b1;
            end else if (read_phase[2]) begin
                read_channel <= read_channel + 6'd1;
            end
        end
    end

    // Returned words wait in the next registers
    wire gamma_beta_arrived = read_return & read_return_tag[2];
    wire word_arrived = read_return & ~read_return_tag[2];

    wire        gamma_beta_next_clock;
    wire        word_next_clock;
    reg [31:0]  gamma_beta_next;
    reg [127:0] word_next;
    reg         gamma_beta_next_full;
    reg         word_next_full;

    dwln_clock_gate u_gamma_beta_next_gate (
        .clk         (clk),
        .enable      (gamma_beta_arrived),
        .test_enable (scan_en),
        .gated_clk   (gamma_beta_next_clock)
    );

    dwln_clock_gate u_word_next_gate (
        .clk         (clk),
        .enable      (word_arrived),
        .test_enable (scan_en),
        .gated_clk   (word_next_clock)
    );

    always @(posedge gamma_beta_next_clock)
        gamma_beta_next <= read_data[32*read_return_tag[1:0] +: 32];

    always @(posedge word_next_clock)
        word_next <= read_data;

    // Current channel and word
    reg         gamma_beta_valid;
    reg         word_valid;
    reg         load_bank;
    reg         launch_bank;
    reg [127:0] word;
    reg [3:0]   value;
    reg [5:0]   channel;
    reg         launch_done;
    reg [2:0]   reserved;

    wire beat_start = value[1:0] == 2'd0;
    wire launch = word_valid & gamma_beta_valid & ~launch_done & (~beat_start | (reserved != 3'd4));
    wire word_used = launch & (value[2:0] == 3'd7);
    wire gamma_beta_used = launch & (value == 4'd15);
    wire run_end = gamma_beta_used & (channel == last_channel);
    wire word_load = word_next_full & (~word_valid | word_used);
    wire gamma_beta_load = gamma_beta_next_full & (~gamma_beta_valid | gamma_beta_used);

    always @(posedge clk) begin
        if (!rst_n) begin
            gamma_beta_busy <= 1'b0;
            word_busy <= 1'b0;
            gamma_beta_next_full <= 1'b0;
            word_next_full <= 1'b0;
            gamma_beta_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            gamma_beta_busy <= (read_grant & read_phase[0]) | (gamma_beta_busy & ~gamma_beta_load);
            word_busy <= (read_grant & ~read_phase[0]) | (word_busy & ~word_load);
            gamma_beta_next_full <= gamma_beta_arrived | (gamma_beta_next_full & ~gamma_beta_load);
            word_next_full <= word_arrived | (word_next_full & ~word_load);
            gamma_beta_valid <= gamma_beta_load | (gamma_beta_valid & ~gamma_beta_used);
            word_valid <= word_load | (word_valid & ~word_used);
        end
    end

    // Keep two channels' gamma and beta, so that a channel's values still in
    // the pipeline find theirs after the next channel has started
    wire [31:0] gamma_beta_bank [0:1];

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_gamma_beta
            wire       bank_clock;
            reg [31:0] bank;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (gamma_beta_load & (load_bank == q)),
                .test_enable (scan_en),
                .gated_clk   (bank_clock)
            );

            always @(posedge bank_clock)
                bank <= gamma_beta_next;

            assign gamma_beta_bank[q] = bank;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            load_bank <= 1'b0;
            launch_bank <= 1'b0;
        end else begin
            load_bank <= load_bank ^ gamma_beta_load;
            launch_bank <= launch_bank ^ gamma_beta_used;
        end
    end

    wire word_clock;

    dwln_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always @(posedge word_clock)
        word <= word_next;

    // Launch one value a cycle while the output has room for its beat
    always @(posedge clk) begin
        if (!rst_n) begin
            value <= 4'd0;
            channel <= 6'd0;
            launch_done <= 1'b0;
        end else if (run_done) begin
            launch_done <= 1'b0;
        end else if (launch) begin
            value <= value + 4'd1;
            if (run_end) begin
                channel <= 6'd0;
                launch_done <= 1'b1;
            end else if (gamma_beta_used) begin
                channel <= channel + 6'd1;
            end
        end
    end

    assign read_pixel = value;

    // Select stage
    reg        select_valid;
    reg        select_end;
    reg        select_last;
    reg [15:0] select_x;
    reg [23:0] select_mean;
    reg [15:0] select_rstd;
    reg [4:0]  select_shift;
    reg        select_bank;

    always @(posedge clk) begin
        select_x <= word[16*value[2:0] +: 16];
        select_mean <= read_mean;
        select_rstd <= read_rstd;
        select_shift <= read_shift;
        select_bank <= launch_bank;
        select_end <= value[1:0] == 2'd3;
        select_last <= run_end;
    end

    // Subtract the mean
    reg        subtract_valid;
    reg        subtract_end;
    reg        subtract_last;
    reg [25:0] d8;
    reg [15:0] subtract_rstd;
    reg [4:0]  subtract_shift;
    reg        subtract_bank;

    always @(posedge clk) begin
        d8 <= {{2{select_x[15]}}, select_x, 8'd0} - {{2{select_mean[23]}}, select_mean};
        subtract_rstd <= select_rstd;
        subtract_shift <= select_shift;
        subtract_bank <= select_bank;
        subtract_end <= select_end;
        subtract_last <= select_last;
    end

    // Reduce three addends to a sum word and a carry word
    function automatic [83:0] carry_save;
        input [41:0] first;
        input [41:0] second;
        input [41:0] third;
        begin
            carry_save[41:0] = first ^ second ^ third;
            carry_save[83:42] = ((first & second) | (first & third) | (second & third)) << 1;
        end
    endfunction

    // Reduce seventeen addends to a sum word and a carry word in six levels
    function automatic [83:0] carry_save_tree;
        input [713:0] addends;
        reg [83:0] one_a;
        reg [83:0] one_b;
        reg [83:0] one_c;
        reg [83:0] one_d;
        reg [83:0] one_e;
        reg [83:0] two_a;
        reg [83:0] two_b;
        reg [83:0] two_c;
        reg [83:0] two_d;
        reg [83:0] three_a;
        reg [83:0] three_b;
        reg [83:0] four_a;
        reg [83:0] four_b;
        reg [83:0] five;
        begin
            one_a = carry_save(addends[0 +: 42], addends[42 +: 42], addends[84 +: 42]);
            one_b = carry_save(addends[126 +: 42], addends[168 +: 42], addends[210 +: 42]);
            one_c = carry_save(addends[252 +: 42], addends[294 +: 42], addends[336 +: 42]);
            one_d = carry_save(addends[378 +: 42], addends[420 +: 42], addends[462 +: 42]);
            one_e = carry_save(addends[504 +: 42], addends[546 +: 42], addends[588 +: 42]);
            two_a = carry_save(one_a[41:0], one_a[83:42], one_b[41:0]);
            two_b = carry_save(one_b[83:42], one_c[41:0], one_c[83:42]);
            two_c = carry_save(one_d[41:0], one_d[83:42], one_e[41:0]);
            two_d = carry_save(one_e[83:42], addends[630 +: 42], addends[672 +: 42]);
            three_a = carry_save(two_a[41:0], two_a[83:42], two_b[41:0]);
            three_b = carry_save(two_b[83:42], two_c[41:0], two_c[83:42]);
            four_a = carry_save(three_a[41:0], three_a[83:42], three_b[41:0]);
            four_b = carry_save(three_b[83:42], two_d[41:0], two_d[83:42]);
            five = carry_save(four_a[41:0], four_a[83:42], four_b[41:0]);
            carry_save_tree = carry_save(five[41:0], five[83:42], four_b[83:42]);
        end
    endfunction

    // Multiply by the reciprocal deviation in carry-save form
    reg  [713:0] deviation_addends;

    always @(*) begin
        deviation_addends = 714'd0;
        for (n = 0; n < 16; n = n + 1)
            deviation_addends[42*n +: 42] = {42{subtract_rstd[n]}} & ({{16{d8[25]}}, d8} << n);
    end

    wire [83:0] deviation_reduced = carry_save_tree(deviation_addends);

    reg        part_valid;
    reg        part_end;
    reg        part_last;
    reg [41:0] part_sum;
    reg [41:0] part_carry;
    reg [4:0]  part_shift;
    reg        part_bank;

    always @(posedge clk) begin
        part_sum <= deviation_reduced[41:0];
        part_carry <= deviation_reduced[83:42];
        part_shift <= subtract_shift;
        part_bank <= subtract_bank;
        part_end <= subtract_end;
        part_last <= subtract_last;
    end

    // Add the sum and carry words
    reg        scale_valid;
    reg        scale_end;
    reg        scale_last;
    reg [41:0] scaled;
    reg [4:0]  scale_shift;
    reg        scale_bank;

    always @(posedge clk) begin
        scaled <= part_sum + part_carry;
        scale_shift <= part_shift;
        scale_bank <= part_bank;
        scale_end <= part_end;
        scale_last <= part_last;
    end

    // Round by rsh half to even and saturate to z8
    wire [42:0] z_extended = {scaled, 1'b0};
    wire [42:0] z_shifted = $signed(z_extended) >>> scale_shift;
    wire [42:0] z_below = z_extended & ~({43{1'b1}} << scale_shift);
    wire        z_round_up = z_shifted[0] & ((|z_below) | z_shifted[1]);
    wire [41:0] z_quotient = z_shifted[42:1];
    wire        z_above = ~z_quotient[41] & ((|z_quotient[40:15]) | (&z_quotient[14:0]));
    wire        z_beneath = z_quotient[41] & ~(&z_quotient[40:15]);

    reg        z_valid;
    reg        z_end;
    reg        z_last;
    reg [15:0] z8;
    reg [31:0] z_gamma_beta;

    always @(posedge clk) begin
        z8 <= z_above ? 16'h7fff : z_beneath ? 16'h8000 : z_quotient[15:0] + {15'd0, z_round_up};
        z_gamma_beta <= gamma_beta_bank[scale_bank];
        z_end <= scale_end;
        z_last <= scale_last;
    end

    // Multiply by gamma and add beta in carry-save form. The sign bit of gamma
    // weighs -2^15, so its partial product is inverted and the one that
    // completes the negation rides in the free low bit of the beta addend.
    wire [15:0] gamma = z_gamma_beta[15:0];
    wire [15:0] beta = z_gamma_beta[31:16];

    reg  [713:0] gamma_addends;

    always @(*) begin
        gamma_addends = 714'd0;
        for (m = 0; m < 15; m = m + 1)
            gamma_addends[42*m +: 42] = {42{gamma[m]}} & ({{26{z8[15]}}, z8} << m);
        gamma_addends[42*15 +: 42] = {42{gamma[15]}} & ~({{26{z8[15]}}, z8} << 15);
        gamma_addends[42*16 +: 42] = {{18{beta[15]}}, beta, 7'd0, gamma[15]};
    end

    wire [83:0] gamma_reduced = carry_save_tree(gamma_addends);

    reg        gamma_valid;
    reg        gamma_end;
    reg        gamma_last;
    reg [32:0] gamma_partial_sum;
    reg [32:0] gamma_partial_carry;

    always @(posedge clk) begin
        gamma_partial_sum <= gamma_reduced[32:0];
        gamma_partial_carry <= gamma_reduced[74:42];
        gamma_end <= z_end;
        gamma_last <= z_last;
    end

    // Add the sum and carry words
    reg        total_valid;
    reg        total_end;
    reg        total_last;
    reg [32:0] total;

    always @(posedge clk) begin
        total <= gamma_partial_sum + gamma_partial_carry;
        total_end <= gamma_end;
        total_last <= gamma_last;
    end

    // Round by 16 half to even and saturate to INT8
    wire        y_round_up = total[15] & ((|total[14:0]) | total[16]);
    wire [16:0] y_quotient = total[32:16];
    wire        y_above = ~y_quotient[16] & ((|y_quotient[15:7]) | (&y_quotient[6:0]));
    wire        y_beneath = y_quotient[16] & ~(&y_quotient[15:7]);
    wire [7:0]  y = y_above ? 8'h7f : y_beneath ? 8'h80 : y_quotient[7:0] + {7'd0, y_round_up};

    // Value pipeline valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            subtract_valid <= 1'b0;
            part_valid <= 1'b0;
            scale_valid <= 1'b0;
            z_valid <= 1'b0;
            gamma_valid <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            select_valid <= launch;
            subtract_valid <= select_valid;
            part_valid <= subtract_valid;
            scale_valid <= part_valid;
            z_valid <= scale_valid;
            gamma_valid <= z_valid;
            total_valid <= gamma_valid;
        end
    end

    // Gather four results into a beat, lowest pixel first
    reg [31:0] beat;
    reg        beat_ready;
    reg        beat_last;

    always @(posedge clk) begin
        if (total_valid)
            beat <= {y, beat[31:8]};
        beat_last <= total_last;
    end

    always @(posedge clk) begin
        if (!rst_n)
            beat_ready <= 1'b0;
        else
            beat_ready <= total_valid & total_end;
    end

    // Beat queue of three ahead of the output register
    reg [1:0]  queue_count;
    reg [32:0] queue_entry [0:2];

    wire out_free = ~norm_valid | norm_ready;
    wire out_load = out_free & (queue_count != 2'd0);
    wire [1:0] count_after_pop = queue_count - {1'b0, out_load};

    always @(posedge clk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= count_after_pop + {1'b0, beat_ready};
    end

    always @(posedge clk) begin
        if (out_load) begin
            queue_entry[0] <= queue_entry[1];
            queue_entry[1] <= queue_entry[2];
        end
        if (beat_ready)
            queue_entry[count_after_pop] <= {beat_last, beat};
    end

    // Output register
    reg norm_last;

    always @(posedge clk) begin
        if (!rst_n)
            norm_valid <= 1'b0;
        else if (out_free)
            norm_valid <= queue_count != 2'd0;
    end

    always @(posedge clk) begin
        if (out_load) begin
            norm_last <= queue_entry[0][32];
            norm_data <= queue_entry[0][31:0];
        end
    end

    // Return credit and end the run one cycle after a transfer
    reg offered;
    reg accepted;
    reg offered_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            offered <= 1'b0;
            accepted <= 1'b0;
        end else begin
            offered <= norm_valid;
            accepted <= norm_ready;
        end
    end

    always @(posedge clk)
        offered_last <= norm_last;

    wire transferred = offered & accepted;
    assign run_done = transferred & offered_last;

    always @(posedge clk) begin
        if (!rst_n)
            reserved <= 3'd0;
        else
            reserved <= reserved + {2'd0, launch & beat_start} - {2'd0, transferred};
    end

    always @(posedge clk) begin
        if (!rst_n)
            half <= 1'b0;
        else if (run_done)
            half <= ~half;
    end

endmodule
