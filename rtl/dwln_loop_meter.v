// Statistics loop meter

module dwln_loop_meter #(
  // Cycles outside the unit: two from the tile port to the start and two
  // from the result register to the tile's own register
  parameter integer OUTSIDE_CYCLES = 4
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start,
  input  wire [1:0] start_pixel,
  input  wire       finish,
  input  wire [1:0] finish_pixel,
  output reg  [7:0] loop_max
);

  // Free-running cycle count
  reg [7:0] cycle;

  always @(posedge clk) begin
    if (!rst_n)
      cycle <= 8'd0;
    else
      cycle <= cycle + 8'd1;
  end

  // Stamp each pixel at its start. At most three pixels are in flight, so
  // the two low bits of the pixel index pick the stamp.
  reg [7:0] stamp [0:3];

  always @(posedge clk) begin
    if (start)
      stamp[start_pixel] <= cycle;
  end

  // Measure the finished pixel
  reg [7:0] elapsed;
  reg       measured;

  always @(posedge clk) begin
    elapsed <= cycle - stamp[finish_pixel];
  end

  always @(posedge clk) begin
    if (!rst_n)
      measured <= 1'b0;
    else
      measured <= finish;
  end

  // Keep the longest loop
  wire [8:0] loop;
  wire [7:0] loop_cycles;

  assign loop = {1'b0, elapsed} + OUTSIDE_CYCLES[8:0];
  assign loop_cycles = loop[8] ? 8'd255 : loop[7:0];

  always @(posedge clk) begin
    if (!rst_n)
      loop_max <= 8'd0;
    else if (measured && loop_cycles > loop_max)
      loop_max <= loop_cycles;
  end

endmodule
