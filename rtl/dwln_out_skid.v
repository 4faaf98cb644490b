// Output skid buffer

module dwln_out_skid (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [127:0] push_data,
  input  wire         push_last,
  input  wire         out_ready,
  output wire         out_valid,
  output reg  [127:0] out_data,
  output reg          out_last,
  output wire [1:0]   held
);

  // Output register, fed from the oldest spare or straight from the input
  reg          holding;
  reg  [1:0]   spare_count;
  reg          spare_head;
  reg          spare_tail;
  reg  [128:0] spare_0;
  reg  [128:0] spare_1;
  wire         take;
  wire         from_spare;
  wire [128:0] spare_word;

  assign take = ~holding | out_ready;
  assign from_spare = spare_count != 2'd0;
  assign spare_word = spare_head ? spare_1 : spare_0;

  always @(posedge clk) begin
    if (take && from_spare)
      {out_last, out_data} <= spare_word;
    else if (take)
      {out_last, out_data} <= {push_last, push_data};
  end

  always @(posedge clk) begin
    if (!rst_n)
      holding <= 1'b0;
    else if (take)
      holding <= from_spare | push;
  end

  // Gate valid with the reset so that no word transfers in the first reset cycle
  assign out_valid = holding & rst_n;

  // Write every pushed word into the tail spare, and keep it there unless it
  // went straight to the output register
  wire keep;
  wire pop;
  wire spare_0_clk;
  wire spare_1_clk;

  assign keep = push & ~(take & ~from_spare);
  assign pop = take & from_spare;

  dwln_clock_gate u_spare_0_gate (
    .clk         (clk),
    .enable      (push & ~spare_tail),
    .test_enable (scan_en),
    .gated_clk   (spare_0_clk)
  );

  dwln_clock_gate u_spare_1_gate (
    .clk         (clk),
    .enable      (push & spare_tail),
    .test_enable (scan_en),
    .gated_clk   (spare_1_clk)
  );

  always @(posedge spare_0_clk) begin
    spare_0 <= {push_last, push_data};
  end

  always @(posedge spare_1_clk) begin
    spare_1 <= {push_last, push_data};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      spare_head <= 1'b0;
      spare_tail <= 1'b0;
    end else begin
      spare_count <= spare_count + {1'b0, keep} - {1'b0, pop};
      spare_head <= spare_head ^ pop;
      spare_tail <= spare_tail ^ keep;
    end
  end

  assign held = {1'b0, holding} + spare_count;

endmodule
