// Behavioural model of the fakeram_256x128 macro

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] memory [0:255];
  integer i;

  always @(posedge clk) begin
    // Read first, and lose the read data on an idle edge
    if (ce_in === 1'b1)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

    // Replace the whole word
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;

    // Spoil every word when an unknown enable or address may have written
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (i = 0; i < 256; i = i + 1)
        memory[i] <= 'x;
  end

endmodule
