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
  reg [7:1] step;

  always @(posedge clk) begin
    if (!rst_n)
      step <= 7'd0;
    else
      step <= {step[6:1], variance_valid};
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
  (* fsm_encoding = "none" *)
  reg [4:0]  exponent;

  always @(posedge clk) begin
    if (variance_valid) begin
      normalized <= padded << (6'd38 - {lead_pair, 1'b0});
      exponent <= lead_pair;
    end
  end

  // Look up y0 or its rounded square a = rne(y0 x y0, 15), once or three
  // times over. The entries are folded into constants when the design is
  // elaborated.
  function [16:0] seed_table;
    input [5:0] index;
    input       squared;
    input [1:0] multiple;
    integer entry;
    reg [31:0] value;
    begin
      seed_table = 17'd0;
      for (entry = 0; entry < 64; entry = entry + 1) begin
        value = rsqrt_seed(entry[5:0]);
        if (squared) begin
          value = value * value;
          value = value[31:15] + (value[14] & ((|value[13:0]) | value[15]));
        end
        value = value * multiple;
        if (index == entry[5:0])
          seed_table = value[16:0];
      end
    end
  endfunction

  wire [5:0]  seed_index;
  wire [15:0] square_lookup;
  wire [16:0] square_triple_lookup;
  reg  [15:0] seed;
  reg  [16:0] seed_triple;

  assign seed_index = normalized[39] ? {1'b1, normalized[38:34]} : {1'b0, normalized[37:33]};
  assign square_lookup = seed_table(seed_index, 1'b1, 2'd1);
  assign square_triple_lookup = seed_table(seed_index, 1'b1, 2'd3);

  always @(posedge clk) begin
    if (step[1]) begin
      seed <= seed_table(seed_index, 1'b0, 2'd1);
      seed_triple <= seed_table(seed_index, 1'b0, 2'd3);
      rshift <= exponent + 5'd11;
    end
  end

  // Newton step
  dwln_rsqrt_newton u_newton (
    .clk            (clk),
    .first_operands (step[1]),
    .first_offset   (step[2]),
    .last_result    (step[7]),
    .normalized     (normalized),
    .square         (square_lookup),
    .square_triple  (square_triple_lookup),
    .seed           (seed),
    .seed_triple    (seed_triple),
    .rstd           (rstd)
  );

  // The result registers of the unit load in the cycle of done
  assign done = step[7];

endmodule
