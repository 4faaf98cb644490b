// Reciprocal square root

module dwln_rsqrt (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        variance_valid,
  input  wire [38:0] variance,
  output wire        done,
  output wire [15:0] rstd,
  output reg  [4:0]  rshift
);

  `include "dwln_rsqrt_seed.vh"

  // Step flags
  reg [8:1] step;

  always @(posedge clk) begin
    if (!rst_n)
      step <= 8'd0;
    else
      step <= {step[7:1], variance_valid};
  end

  // Find the leading bit pair
  function [4:0] leading_pair;
    input [39:0] value;
    integer pair;
    begin
      leading_pair = 5'd0;
      for (pair = 0; pair < 20; pair = pair + 1) begin
        if (|value[2 * pair +: 2])
          leading_pair = pair[4:0];
      end
    end
  endfunction

  wire [39:0] padded;
  wire [4:0]  lead_pair;

  assign padded = {1'b0, variance};
  assign lead_pair = leading_pair(padded);

  // Normalize by an even shift, so that v8 / 4^e lands in bits 39 to 38
  reg [39:0] normalized;
  reg [4:0]  exponent;

  always @(posedge clk) begin
    if (variance_valid) begin
      normalized <= padded << (6'd38 - {lead_pair, 1'b0});
      exponent <= lead_pair;
    end
  end

  // Look up the seed
  wire [5:0]  seed_index;
  wire [15:0] seed_lookup;
  reg  [15:0] seed;

  assign seed_index = normalized[39] ? {1'b1, normalized[38:34]} : {1'b0, normalized[37:33]};
  assign seed_lookup = rsqrt_seed(seed_index);

  always @(posedge clk) begin
    if (step[1]) begin
      seed <= seed_lookup;
      rshift <= exponent + 5'd11;
    end
  end

  // Newton multiplier, shared by y0 x y0, v8 x a and y0 x (3 x 2^15 - q).
  // Its operands are loaded straight from the seed lookup and from the
  // rounding of the previous product, so that no select sits in front of it.
  reg  [39:0] newton_operand;
  reg  [15:0] newton_factor;
  reg  [30:0] newton_low;
  reg  [28:0] newton_middle;
  reg  [27:0] newton_high;
  reg  [38:0] newton_offset;
  wire [15:0] seed_square;
  wire [16:0] mantissa_product;

  always @(posedge clk) begin
    if (step[1]) begin
      newton_operand <= {24'd0, seed_lookup};
      newton_factor <= seed_lookup;
    end else if (step[3]) begin
      newton_operand <= normalized;
      newton_factor <= seed_square;
    end else begin
      newton_operand <= {23'd0, ~mantissa_product};
      newton_factor <= seed;
    end
  end

  always @(posedge clk) begin
    newton_low <= newton_operand[13:0] * newton_factor;
    newton_middle <= newton_operand[26:14] * newton_factor;
    newton_high <= newton_operand[39:27] * newton_factor;
  end

  // Add the rounding half of each step. The last product is taken as y0 x ~q, which
  // is y0 x (3 x 2^15 - q) + 32767 x y0 for a 17-bit q, so that step also
  // subtracts 32767 x y0 here and needs no subtractor ahead of the multiplier.
  always @(posedge clk) begin
    if (step[2])
      newton_offset <= 39'h4000;
    else if (step[4])
      newton_offset <= 39'h20_0000_0000;
    else
      newton_offset <= {23'd0, seed} - {8'd0, seed, 15'd0} + 39'h8000;
  end

  wire [54:0] newton_total;

  assign newton_total = {24'd0, newton_low} + {12'd0, newton_middle, 14'd0} + {newton_high, 27'd0} + {{16{newton_offset[38]}}, newton_offset};

  // Round a, q and y1
  reg [15:0] refined;

  assign seed_square = {newton_total[30:16], newton_total[15] & (|newton_total[14:0])};
  assign mantissa_product = {newton_total[54:39], newton_total[38] & (|newton_total[37:0])};

  always @(posedge clk) begin
    refined <= {newton_total[31:17], newton_total[16] & (|newton_total[15:0])};
  end

  assign rstd = refined;
  assign done = step[8];

endmodule
