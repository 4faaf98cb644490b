// Newton step multiplier

module dwln_rsqrt_newton (
  input  wire        clk,
  input  wire        first_operands,
  input  wire        first_offset,
  input  wire        last_result,
  input  wire [39:0] normalized,
  input  wire [15:0] square,
  input  wire [16:0] square_triple,
  input  wire [15:0] seed,
  input  wire [16:0] seed_triple,
  output reg  [15:0] rstd
);

  // Newton multiplier, shared by v8 x a and y0 x (3 x 2^15 - q). Its
  // operands are loaded straight from the lookup and from the rounding of the
  // first product, so that no select sits in front of it. The factor comes
  // with its triple.
  reg  [39:0] newton_operand;
  reg  [15:0] newton_factor;
  reg  [16:0] newton_triple;
  wire [16:0] mantissa_product;

  always @(posedge clk) begin
    if (first_operands) begin
      newton_operand <= normalized;
      newton_factor <= square;
      newton_triple <= square_triple;
    end else begin
      newton_operand <= {23'd0, ~mantissa_product};
      newton_factor <= seed;
      newton_triple <= seed_triple;
    end
  end

  // Pick 0, 1, 2 or 3 times the factor for two operand bits
  function [17:0] pick;
    input [1:0]  digit;
    input [15:0] single;
    input [16:0] triple;
    begin
      case (digit)
        2'd0: pick = 18'd0;
        2'd1: pick = {2'd0, single};
        2'd2: pick = {1'd0, single, 1'b0};
        default: pick = {1'd0, triple};
      endcase
    end
  endfunction

  // Multiply, one product per operand nibble, each from two picks. Products
  // of nibbles five apart do not overlap, so they share a row.
  reg [199:0] newton_part;
  integer part;

  always @(posedge clk) begin
    for (part = 0; part < 10; part = part + 1)
      newton_part[20 * part +: 20] <= {2'd0, pick(newton_operand[4 * part +: 2], newton_factor, newton_triple)}
                                    + {pick(newton_operand[4 * part + 2 +: 2], newton_factor, newton_triple), 2'd0};
  end

  // Add the rounding half of each step. The last product is taken as y0 x ~q, which
  // is y0 x (3 x 2^15 - q) + 32767 x y0 for a 17-bit q, so that step also
  // subtracts 32767 x y0 here and needs no subtractor ahead of the multiplier.
  // A seed is below 2^15, so 2^15 - 32767 x y0 is (1 - y0) x 2^15 + y0.
  reg [38:0] newton_offset;

  always @(posedge clk) begin
    if (first_offset)
      newton_offset <= 39'h20_0000_0000;
    else
      newton_offset <= {24'd1 - {8'd0, seed}, seed[14:0]};
  end

  // Add the rows in two steps. The first sum is of three rows below 2^40, 2^44 and 2^48, so it
  // is below 2^49 and has 49 bits. At the second sum's 55, its top six bits were 0 after any
  // clock, so synthesis made them constants, which a proof from any start state tells apart.
  reg  [48:0] newton_sum0;
  reg  [54:0] newton_sum1;
  wire [54:0] newton_total;

  always @(posedge clk) begin
    newton_sum0 <= {9'd0, newton_part[119:100], newton_part[19:0]}
                 + {5'd0, newton_part[139:120], newton_part[39:20], 4'd0}
                 + {1'd0, newton_part[159:140], newton_part[59:40], 8'd0};
    newton_sum1 <= {3'd0, newton_part[179:160], newton_part[79:60], 12'd0}
                 + {newton_part[198:180], newton_part[99:80], 16'd0}
                 + {{16{newton_offset[38]}}, newton_offset};
  end

  assign newton_total = {6'd0, newton_sum0} + newton_sum1;

  // Round q, and y1 into the result register of the unit
  assign mantissa_product = {newton_total[54:39], newton_total[38] & (|newton_total[37:0])};

  always @(posedge clk) begin
    if (last_result)
      rstd <= {newton_total[31:17], newton_total[16] & (|newton_total[15:0])};
  end

endmodule
