// Lane step controller

module dwln_step_control (
    clk,
    rst_n,
    last_group,
    column_present,
    shadow_full,
    norm_done,
    advance,
    release_slot,
    group_start,
    select_slot,
    weight_column,
    accumulate_enable,
    accumulate_load,
    round_enable,
    result_valid,
    result_pixel,
    result_channel,
    result_first_group,
    result_last_group,
    result_half
);

`include "dwln_params.vh"

    input              clk;
    input              rst_n;
    input  [4:0]       last_group;
    input  [LANES-1:0] column_present;
    input              shadow_full;
    input              norm_done;
    output             advance;
    output             release_slot;
    output             group_start;
    output reg [6:0]   select_slot;
    output [6:0]       weight_column;
    output reg         accumulate_enable;
    output reg         accumulate_load;
    output reg         round_enable;
    output reg         result_valid;
    output reg [3:0]   result_pixel;
    output reg [5:0]   result_channel;
    output reg         result_first_group;
    output reg         result_last_group;
    output reg         result_half;

    // Step, pixel, group and run
    reg [6:0] step;
    reg [3:0] pixel;
    reg [4:0] group;
    reg [5:0] channel;
    reg       half;
    reg       norm_owed;

    wire pixel_end = step[6];
    wire last_pixel = pixel == 4'd15;
    wire last_group_now = group == last_group;

    assign group_start = step[0] & (pixel == 4'd0);
    assign release_slot = step[0] | last_pixel;
    assign weight_column = step;

    // Hold group K-1 until the previous run has left the normalizer
    wire run_held = last_group_now & norm_owed;
    assign advance = (&column_present) & (~group_start | (shadow_full & ~run_held));

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 7'b0000001;
            pixel <= 4'd0;
            group <= 5'd0;
            channel <= 6'd0;
            half <= 1'b0;
            select_slot <= 7'b0000001;
        end else if (advance) begin
            step <= {step[5:0], step[6]};
            if (pixel_end)
                pixel <= pixel + 4'd1;
            if (pixel_end & last_pixel & last_group_now) begin
                group <= 5'd0;
                channel <= 6'd0;
                half <= ~half;
            end else if (pixel_end & last_pixel) begin
                group <= group + 5'd1;
                channel <= channel + LANES[5:0];
            end

            // Step back five slots to the next pixel's first column
            if (pixel_end & ~last_pixel)
                select_slot <= {select_slot[4:0], select_slot[6:5]};
            else
                select_slot <= {select_slot[5:0], select_slot[6]};
        end
    end

    // Normalization owed by a run
    always @(posedge clk) begin
        if (!rst_n)
            norm_owed <= 1'b0;
        else if (advance & group_start & last_group_now)
            norm_owed <= 1'b1;
        else if (norm_done)
            norm_owed <= 1'b0;
    end

    // Lane pipeline tags
    reg multiply_valid;
    reg multiply_load;
    reg multiply_final;
    reg accumulate_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            accumulate_enable <= 1'b0;
            round_enable <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            multiply_valid <= advance;
            accumulate_enable <= multiply_valid;
            round_enable <= accumulate_enable & accumulate_final;
            result_valid <= round_enable;
        end
    end

    always @(posedge clk) begin
        multiply_load <= step[0];
        multiply_final <= pixel_end;
        accumulate_load <= multiply_load;
        accumulate_final <= multiply_final;
    end

    // Capture the pixel at its last step, which leaves the pipeline before the next one
    always @(posedge clk) begin
        if (advance & pixel_end) begin
            result_pixel <= pixel;
            result_channel <= channel;
            result_first_group <= group == 5'd0;
            result_last_group <= last_group_now;
            result_half <= half;
        end
    end

endmodule
