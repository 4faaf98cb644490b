// Statistics square and variance

module dwln_stats_square (
  input  wire        clk,
  input  wire [23:0] mean_magnitude,
  input  wire        mean_negative,
  input  wire        mean_overflow,
  input  wire [38:0] mean_square,
  output reg  [38:0] variance
);

  // Square the magnitude from nibble products: each nibble squared, and
  // each pair of nibbles once, doubled by its place. A saturated mean is
  // replaced below, so 24 bits are enough.
  function [7:0] nibble_product;
    input [3:0] left;
    input [3:0] right;
    begin
      nibble_product = left * right;
    end
  endfunction

  wire [3:0] nibble [0:5];

  genvar digit;
  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : g_nibble
      assign nibble[digit] = mean_magnitude[4 * digit +: 4];
    end
  endgenerate

  // A pair of nibbles i and j sits at bit 4 (i + j) + 1. Products whose places
  // are eight bits apart or more share a row, split by the parity of i + j.
  reg [47:0] square_row;
  reg [40:0] even_row_first;
  reg [32:0] even_row_second;
  reg [44:0] odd_row_first;
  reg [36:0] odd_row_second;
  reg [28:0] odd_row_third;

  always @(posedge clk) begin
    square_row <= {nibble_product(nibble[5], nibble[5]), nibble_product(nibble[4], nibble[4]),
                   nibble_product(nibble[3], nibble[3]), nibble_product(nibble[2], nibble[2]),
                   nibble_product(nibble[1], nibble[1]), nibble_product(nibble[0], nibble[0])};
    even_row_first <= {nibble_product(nibble[3], nibble[5]), nibble_product(nibble[1], nibble[5]),
                       nibble_product(nibble[0], nibble[4]), nibble_product(nibble[0], nibble[2]), 9'd128};
    even_row_second <= {nibble_product(nibble[2], nibble[4]), nibble_product(nibble[1], nibble[3]), 17'd0};
    odd_row_first <= {nibble_product(nibble[4], nibble[5]), nibble_product(nibble[2], nibble[5]),
                      nibble_product(nibble[0], nibble[5]), nibble_product(nibble[0], nibble[3]),
                      nibble_product(nibble[0], nibble[1]), 5'd0};
    odd_row_second <= {nibble_product(nibble[3], nibble[4]), nibble_product(nibble[1], nibble[4]),
                       nibble_product(nibble[1], nibble[2]), 13'd0};
    odd_row_third <= {nibble_product(nibble[2], nibble[3]), 21'd0};
  end

  // Add the rows in two steps. The rounding half sits in free low bits.
  reg  [46:0] square_sum [0:1];
  wire [46:0] square_total;
  reg  [38:0] square_of_mean;

  always @(posedge clk) begin
    square_sum[0] <= square_row[46:0]
                   + {6'd0, even_row_first}
                   + {14'd0, even_row_second};
    square_sum[1] <= {2'd0, odd_row_first}
                   + {10'd0, odd_row_second}
                   + {18'd0, odd_row_third};
  end

  assign square_total = square_sum[0] + square_sum[1];

  // A saturated mean has a fixed square: 2^38 for -2^23 and 2^38 - 2^16
  // for 2^23 - 1.
  always @(posedge clk) begin
    if (mean_overflow)
      square_of_mean <= mean_negative ? 39'h40_0000_0000 : 39'h3F_FFFF_0000;
    else
      square_of_mean <= {square_total[46:9], square_total[8] & (|square_total[7:0])};
  end

  // Clamp the variance and add epsilon. The mean square plus one is taken a
  // cycle early, so that the last step is a single subtraction.
  reg [38:0] mean_square_next;

  always @(posedge clk) begin
    mean_square_next <= mean_square + 39'd1;
  end

  always @(posedge clk) begin
    if (mean_square < square_of_mean)
      variance <= 39'd1;
    else
      variance <= mean_square_next - square_of_mean;
  end

endmodule
