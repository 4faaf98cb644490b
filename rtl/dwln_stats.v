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
  output wire [15:0]  stat_rstd,
  output reg  [4:0]   stat_shift,
  output wire [7:0]   stats_loop_max
);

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
  reg [12:3] stage;

  always @(posedge clk) begin
    if (!rst_n)
      stage <= 10'd0;
    else
      stage <= {stage[11:3], fire};
  end

  // Eight-way sums
  wire        block_negative;
  wire [39:0] scale_operand;
  wire        scale_negative;

  dwln_stats_sum u_sum (
    .clk            (clk),
    .first          (stage[4]),
    .slot_sum       (slot_sum),
    .slot_sq        (slot_sq),
    .block_negative (block_negative),
    .scale_operand  (scale_operand),
    .scale_negative (scale_negative)
  );

  // Name the pixel of the block
  reg [3:0] block_pixel;

  always @(posedge clk) begin
    if (fire)
      block_pixel <= slot_pixel;
  end

  // Multiply by R and round
  wire [24:0] mean_magnitude;
  wire [38:0] mean_square;

  dwln_stats_scale u_scale (
    .clk            (clk),
    .cfg_channels   (cfg_channels),
    .scale_operand  (scale_operand),
    .scale_negative (scale_negative),
    .load_square    (stage[8]),
    .mean_magnitude (mean_magnitude),
    .mean_square    (mean_square)
  );

  // Hold the mean and the pixel until the result. A result leaves before the
  // pixel two places behind it is written, so two entries are enough.
  reg [24:0] mean_store [0:1];
  reg        sign_store [0:1];
  reg [3:0]  pixel_store [0:1];
  reg        store_write;
  reg        store_read;
  wire       rsqrt_done;

  always @(posedge clk) begin
    if (stage[8]) begin
      mean_store[store_write] <= mean_magnitude;
      sign_store[store_write] <= block_negative;
      pixel_store[store_write] <= block_pixel;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_read <= 1'b0;
    end else begin
      if (stage[8])
        store_write <= ~store_write;
      if (rsqrt_done)
        store_read <= ~store_read;
    end
  end

  // A mean beyond the 24-bit range saturates: 2^23 - 1 above, -2^23 below
  function mean_saturates;
    input [24:0] magnitude;
    input        negative;
    begin
      mean_saturates = magnitude[24] | (magnitude[23] & (~negative | (|magnitude[22:0])));
    end
  endfunction

  // Flag a saturated mean for the square
  reg mean_overflow;

  always @(posedge clk) begin
    if (stage[8])
      mean_overflow <= mean_saturates(mean_magnitude, block_negative);
  end

  // Square the mean and take the variance
  wire [38:0] variance;

  dwln_stats_square u_square (
    .clk            (clk),
    .mean_magnitude (mean_magnitude[23:0]),
    .mean_negative  (block_negative),
    .mean_overflow  (mean_overflow),
    .mean_square    (mean_square),
    .variance       (variance)
  );

  // Reciprocal square root, which holds the result register of rstd
  wire [4:0] rshift;

  dwln_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .variance_valid (stage[12]),
    .variance       (variance),
    .done           (rsqrt_done),
    .rstd           (stat_rstd),
    .rshift         (rshift)
  );

  // Result registers
  always @(posedge clk) begin
    if (!rst_n)
      stat_valid <= 1'b0;
    else
      stat_valid <= rsqrt_done;
  end

  wire [24:0] result_magnitude;
  wire        result_negative;
  wire [23:0] result_mean;

  assign result_magnitude = mean_store[store_read];
  assign result_negative = sign_store[store_read];
  assign result_mean = result_negative ? -result_magnitude[23:0] : result_magnitude[23:0];

  always @(posedge clk) begin
    if (rsqrt_done) begin
      stat_pixel <= pixel_store[store_read];
      stat_mean <= mean_saturates(result_magnitude, result_negative) ? {result_negative, {23{~result_negative}}} : result_mean;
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
