// Statistics column register

module dwln_stats_column (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        psum_valid,
  input  wire [21:0] psum_sum,
  input  wire [35:0] psum_sq,
  output reg         column_valid,
  output reg  [21:0] column_sum,
  output reg  [35:0] column_sq
);

  always @(posedge clk) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= psum_valid;
  end

  always @(posedge clk) begin
    column_sum <= psum_sum;
    column_sq <= psum_sq;
  end

endmodule
