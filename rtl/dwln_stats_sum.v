// Statistics eight-way sums

module dwln_stats_sum (
  input  wire         clk,
  input  wire         first,
  input  wire [175:0] slot_sum,
  input  wire [287:0] slot_sq,
  output reg          block_negative,
  output reg  [39:0]  scale_operand,
  output reg          scale_negative
);

  // Add tile pairs, then pairs of pairs
  reg signed [22:0] pair_sum [0:3];
  reg        [36:0] pair_sq [0:3];
  reg signed [23:0] half_sum [0:1];
  reg        [37:0] half_sq [0:1];
  integer pair;

  always @(posedge clk) begin
    for (pair = 0; pair < 4; pair = pair + 1) begin
      pair_sum[pair] <= $signed(slot_sum[44 * pair +: 22]) + $signed(slot_sum[44 * pair + 22 +: 22]);
      pair_sq[pair] <= slot_sq[72 * pair +: 36] + slot_sq[72 * pair + 36 +: 36];
    end
  end

  always @(posedge clk) begin
    half_sum[0] <= pair_sum[0] + pair_sum[1];
    half_sum[1] <= pair_sum[2] + pair_sum[3];
    half_sq[0] <= pair_sq[0] + pair_sq[1];
    half_sq[1] <= pair_sq[2] + pair_sq[3];
  end

  // Block sums. S1 goes on first as its ones' complement, which is |S1| - 1
  // when S1 is negative, so that the multiplier sees no sign. The scale adds
  // the missing R back as one more row. S2 follows a cycle later.
  wire signed [24:0] block_sum;
  reg         [38:0] block_sq;

  assign block_sum = half_sum[0] + half_sum[1];

  always @(posedge clk) begin
    if (first) begin
      block_sq <= half_sq[0] + half_sq[1];
      block_negative <= block_sum[24];
    end
  end

  always @(posedge clk) begin
    if (first) begin
      scale_operand <= {15'd0, block_sum ^ {25{block_sum[24]}}};
      scale_negative <= block_sum[24];
    end else begin
      scale_operand <= {1'b0, block_sq};
      scale_negative <= 1'b0;
    end
  end

endmodule
