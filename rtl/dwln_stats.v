// Statistics unit

module dwln_stats (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [8:0]   cfg_channels,
  input  wire [7:0]   psum_valid,
  input  wire [31:0]  psum_pixel,
  input  wire [175:0] psum_sum,
  input  wire [287:0] psum_sq,
  output reg          stat_valid,
  output reg  [3:0]   stat_pixel,
  output reg  [23:0]  stat_mean,
  output reg  [15:0]  stat_rstd,
  output reg  [4:0]   stat_shift,
  output wire [7:0]   stats_loop_max
);

  `include "dwln_params.vh"

  // Reciprocal table over the legal channel counts
  function [17:0] channel_reciprocal;
    input [8:0] channels;
    integer count;
    integer value;
    begin
      channel_reciprocal = 18'd0;
      for (count = 96; count <= 384; count = count + GROUP) begin
        value = ((1 << 25) / count + 1) / 2;
        if (channels == count)
          channel_reciprocal = value[17:0];
      end
    end
  endfunction

  // Column registers
  wire [7:0]   column_valid;
  wire [175:0] column_sum;
  wire [287:0] column_sq;
  reg  [3:0]   column_pixel;

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_column
      dwln_stats_column u_column (
        .clk          (clk),
        .rst_n        (rst_n),
        .psum_valid   (psum_valid[tile]),
        .psum_sum     (psum_sum[22 * tile +: 22]),
        .psum_sq      (psum_sq[36 * tile +: 36]),
        .column_valid (column_valid[tile]),
        .column_sum   (column_sum[22 * tile +: 22]),
        .column_sq    (column_sq[36 * tile +: 36])
      );
    end
  endgenerate

  // Tiles send their pixels in the same order, so tile 0 names the pixel.
  always @(posedge clk) begin
    column_pixel <= psum_pixel[3:0];
  end

  // Centre slots
  reg  [7:0]   slot_full;
  reg  [175:0] slot_sum;
  reg  [287:0] slot_sq;
  reg  [3:0]   slot_pixel;
  wire         fire;

  assign fire = &slot_full;

  // Fire reads the slots in the same cycle in which a tile's next pixel may
  // land, so a tile can run up to six cycles ahead of the slowest one.
  always @(posedge clk) begin
    if (!rst_n)
      slot_full <= 8'd0;
    else
      slot_full <= column_valid | (slot_full & {8{~fire}});
  end

  integer slot;
  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (column_valid[slot]) begin
        slot_sum[22 * slot +: 22] <= column_sum[22 * slot +: 22];
        slot_sq[36 * slot +: 36] <= column_sq[36 * slot +: 36];
      end
    end
    if (column_valid[0])
      slot_pixel <= column_pixel;
  end

  // Stage k is set k cycles after the tile port. Registers that load on a
  // stage hold for at least seven cycles, because pixels come seven cycles
  // apart or more, and the shared multipliers rely on that.
  reg [9:3] stage;

  always @(posedge clk) begin
    if (!rst_n)
      stage <= 7'd0;
    else
      stage <= {stage[8:3], fire};
  end

  // Row sums
  reg signed [23:0] north_sum;
  reg signed [23:0] south_sum;
  reg        [37:0] north_sq;
  reg        [37:0] south_sq;

  always @(posedge clk) begin
    north_sum <= $signed(slot_sum[21:0]) + $signed(slot_sum[43:22]) + $signed(slot_sum[65:44]) + $signed(slot_sum[87:66]);
    south_sum <= $signed(slot_sum[109:88]) + $signed(slot_sum[131:110]) + $signed(slot_sum[153:132]) + $signed(slot_sum[175:154]);
    north_sq <= slot_sq[35:0] + slot_sq[71:36] + slot_sq[107:72] + slot_sq[143:108];
    south_sq <= slot_sq[179:144] + slot_sq[215:180] + slot_sq[251:216] + slot_sq[287:252];
  end

  // Block sums, with S1 passed on first and S2 a cycle later
  reg [38:0] block_sq;
  reg [39:0] scale_operand;
  reg [3:0]  block_pixel;
  wire signed [24:0] block_sum;

  assign block_sum = north_sum + south_sum;

  always @(posedge clk) begin
    if (stage[3])
      block_sq <= north_sq + south_sq;
  end

  always @(posedge clk) begin
    if (stage[3])
      scale_operand <= {{15{block_sum[24]}}, block_sum};
    else
      scale_operand <= {1'b0, block_sq};
  end

  always @(posedge clk) begin
    if (fire)
      block_pixel <= slot_pixel;
  end

  // Register R, static while runs are in flight
  reg [17:0] reciprocal;

  always @(posedge clk) begin
    reciprocal <= channel_reciprocal(cfg_channels);
  end

  // Scale by R in four partial products, the lowest carrying the rounding half
  reg         [28:0] scale_0;
  reg         [27:0] scale_1;
  reg         [27:0] scale_2;
  reg         [24:0] scale_3;
  wire        [54:0] scale_total;

  always @(posedge clk) begin
    scale_0 <= scale_operand[9:0] * reciprocal + 29'd32768;
    scale_1 <= scale_operand[19:10] * reciprocal;
    scale_2 <= scale_operand[29:20] * reciprocal;
    scale_3 <= $signed(scale_operand[39:30]) * $signed({1'b0, reciprocal});
  end

  assign scale_total = {26'd0, scale_0} + {17'd0, scale_1, 10'd0} + {7'd0, scale_2, 20'd0} + {scale_3, 30'd0};

  // Round mean8 and msq8. The mean keeps a 25th bit and is saturated where
  // it is used, which keeps the saturation out of this stage.
  reg [24:0] mean_rounded;
  reg [38:0] mean_square;

  always @(posedge clk) begin
    mean_rounded <= {scale_total[40:17], scale_total[16] & (|scale_total[15:0])};
  end

  always @(posedge clk) begin
    if (stage[6])
      mean_square <= {scale_total[54:17], scale_total[16] & (|scale_total[15:0])};
  end

  // Hold the mean and the pixel until the result
  reg [24:0] mean_store [0:1];
  reg [3:0]  pixel_store [0:1];
  reg        store_write;
  reg        store_read;
  wire       rsqrt_done;

  always @(posedge clk) begin
    if (stage[6]) begin
      mean_store[store_write] <= mean_rounded;
      pixel_store[store_write] <= block_pixel;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_read <= 1'b0;
    end else begin
      if (stage[6])
        store_write <= ~store_write;
      if (rsqrt_done)
        store_read <= ~store_read;
    end
  end

  // Square the mean in three products
  wire signed [11:0] mean_high;
  wire        [11:0] mean_low;
  reg         [22:0] square_high;
  reg  signed [24:0] square_cross;
  reg         [24:0] square_low;
  reg                mean_overflow;
  reg                mean_negative;
  wire        [46:0] square_total;
  reg         [38:0] square_of_mean;

  assign mean_high = mean_rounded[23:12];
  assign mean_low = mean_rounded[11:0];

  always @(posedge clk) begin
    square_high <= mean_high * mean_high;
    square_cross <= mean_high * $signed({1'b0, mean_low});
    square_low <= mean_low * mean_low + 25'd128;
    mean_overflow <= mean_rounded[24] ^ mean_rounded[23];
    mean_negative <= mean_rounded[24];
  end

  assign square_total = {square_high, 24'd0} + {{9{square_cross[24]}}, square_cross, 13'd0} + {22'd0, square_low};

  // A saturated mean has a fixed square: 2^38 for -2^23 and 2^38 - 2^16
  // for 2^23 - 1.
  always @(posedge clk) begin
    if (mean_overflow)
      square_of_mean <= mean_negative ? 39'h40_0000_0000 : 39'h3F_FFFF_0000;
    else
      square_of_mean <= {square_total[46:9], square_total[8] & (|square_total[7:0])};
  end

  // Clamp the variance and add epsilon
  reg [38:0] variance;

  always @(posedge clk) begin
    if (mean_square < square_of_mean)
      variance <= 39'd1;
    else
      variance <= mean_square - square_of_mean + 39'd1;
  end

  // Reciprocal square root
  wire [15:0] rstd;
  wire [4:0]  rshift;

  dwln_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .variance_valid (stage[9]),
    .variance       (variance),
    .done           (rsqrt_done),
    .rstd           (rstd),
    .rshift         (rshift)
  );

  // Result registers
  always @(posedge clk) begin
    if (!rst_n)
      stat_valid <= 1'b0;
    else
      stat_valid <= rsqrt_done;
  end

  wire [24:0] mean_result;
  wire        result_overflow;

  assign mean_result = mean_store[store_read];
  assign result_overflow = mean_result[24] ^ mean_result[23];

  always @(posedge clk) begin
    if (rsqrt_done) begin
      stat_pixel <= pixel_store[store_read];
      stat_mean <= result_overflow ? {mean_result[24], {23{~mean_result[24]}}} : mean_result[23:0];
      stat_rstd <= rstd;
      stat_shift <= rshift;
    end
  end

  // Loop meter
  dwln_loop_meter u_loop_meter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (fire),
    .start_pixel  (slot_pixel[1:0]),
    .finish       (stat_valid),
    .finish_pixel (stat_pixel[1:0]),
    .loop_max     (stats_loop_max)
  );

endmodule
