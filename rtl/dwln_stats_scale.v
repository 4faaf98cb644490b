// Statistics scale by R

module dwln_stats_scale (
  input  wire        clk,
  input  wire [8:0]  cfg_channels,
  input  wire [39:0] scale_operand,
  input  wire        scale_negative,
  input  wire        load_square,
  output reg  [24:0] mean_magnitude,
  output reg  [38:0] mean_square
);

  `include "dwln_params.vh"

  // Multiple of R over the legal channel counts, folded into constants
  function [19:0] reciprocal_multiple;
    input [8:0] channels;
    input [1:0] multiple;
    integer count;
    integer value;
    begin
      reciprocal_multiple = 20'd0;
      for (count = 96; count <= 384; count = count + GROUP) begin
        value = ((1 << 25) / count + 1) / 2 * multiple;
        if (channels == count)
          reciprocal_multiple = value[19:0];
      end
    end
  endfunction

  // Register R and 3R, static while runs are in flight
  reg [17:0] reciprocal;
  reg [19:0] reciprocal_triple;

  always @(posedge clk) begin
    reciprocal <= reciprocal_multiple(cfg_channels, 2'd1);
    reciprocal_triple <= reciprocal_multiple(cfg_channels, 2'd3);
  end

  // Pick 0, R, 2R or 3R for two operand bits
  function [19:0] pick;
    input [1:0]  digit;
    input [17:0] single;
    input [19:0] triple;
    begin
      case (digit)
        2'd0: pick = 20'd0;
        2'd1: pick = {2'd0, single};
        2'd2: pick = {1'd0, single, 1'b0};
        default: pick = triple;
      endcase
    end
  endfunction

  // Multiply by R, one product per operand nibble, each from two picks.
  // Products of nibbles six apart do not overlap, so they share a row.
  reg [219:0] scale_part;
  reg [17:0]  scale_correction;
  integer part;

  always @(posedge clk) begin
    for (part = 0; part < 10; part = part + 1)
      scale_part[22 * part +: 22] <= {2'd0, pick(scale_operand[4 * part +: 2], reciprocal, reciprocal_triple)}
                                   + {pick(scale_operand[4 * part + 2 +: 2], reciprocal, reciprocal_triple), 2'd0};
    scale_correction <= scale_negative ? reciprocal : 18'd0;
  end

  // Add the rows in two steps. The rounding half and the correction go into
  // free low bits of two rows.
  reg  [54:0] scale_sum [0:1];
  wire [54:0] scale_total;

  always @(posedge clk) begin
    scale_sum[0] <= {9'd0, scale_part[153:132], 2'd0, scale_part[21:0]}
                  + {5'd0, scale_part[175:154], 2'd0, scale_part[43:22], 4'd0}
                  + {1'd0, scale_part[197:176], 2'd0, scale_part[65:44], 8'd0};
    scale_sum[1] <= {scale_part[216:198], 2'd0, scale_part[87:66], 12'd0}
                  + {17'd0, scale_part[109:88], 16'h8000}
                  + {13'd0, scale_part[131:110], 2'd0, scale_correction};
  end

  assign scale_total = scale_sum[0] + scale_sum[1];

  // Round |mean8| and msq8. Rounding half to even is symmetric, so the
  // magnitude rounds like the signed mean. The mean keeps a 25th bit and is
  // saturated where it is used.
  always @(posedge clk) begin
    mean_magnitude <= {scale_total[40:17], scale_total[16] & (|scale_total[15:0])};
  end

  always @(posedge clk) begin
    if (load_square)
      mean_square <= {scale_total[54:17], scale_total[16] & (|scale_total[15:0])};
  end

endmodule
