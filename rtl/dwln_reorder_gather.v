// Reorder gather for one tile

module dwln_reorder_gather #(
  parameter integer TILE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         norm_valid,
  input  wire [31:0]  norm_data,
  input  wire [8:0]   read_address,
  input  wire         write_grant,
  input  wire         norm_ready,
  output wire         ready_next,
  output wire         complete,
  output wire         gathering,
  output reg          word_valid,
  output reg  [127:0] word,
  output reg  [8:0]   word_address,
  output wire [8:0]   written_address
);

  `include "dwln_params.vh"

  // Buffer addresses of this tile's channels
  localparam integer FIRST_ADDRESS = TILE * LANES;
  localparam integer GROUP_STEP = GROUP - LANES + 1;

  // Distance from the read address beyond which the tile is held, one
  // group step short of the buffer size because ready is a register
  localparam integer READY_LIMIT = 512 - GROUP;

  // Count beats and lanes
  wire      transfer;
  reg [1:0] beat;
  reg [1:0] lane;
  reg [8:0] next_address;

  assign transfer = norm_valid & norm_ready;
  assign complete = transfer & (beat == 2'd3);
  assign gathering = beat != 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      lane <= 2'd0;
      next_address <= FIRST_ADDRESS[8:0];
    end else begin
      if (transfer)
        beat <= beat + 2'd1;
      if (complete && lane == LANES - 1) begin
        lane <= 2'd0;
        next_address <= next_address + GROUP_STEP[8:0];
      end else if (complete) begin
        lane <= lane + 2'd1;
        next_address <= next_address + 9'd1;
      end
    end
  end

  // Shift in beats 0 to 2
  wire       gather_clk;
  reg [95:0] gather;

  dwln_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always @(posedge gather_clk) begin
    gather <= {norm_data, gather[95:32]};
  end

  // Complete the word with beat 3
  wire word_clk;

  dwln_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word <= {norm_data, gather};
    word_address <= next_address;
  end

  wire word_pending;

  assign word_pending = complete | (word_valid & ~write_grant);

  always @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= word_pending;
  end

  // Every word of this tile below this address is in the buffer
  assign written_address = word_valid ? word_address : next_address;

  // Allow beats while the tile's next word stays clear of unread ones, and
  // hold a word's last beat until the previous word has been written
  wire [8:0] distance;
  wire       last_beat_next;

  assign distance = next_address - read_address;
  assign last_beat_next = beat + {1'b0, transfer} == 2'd3;
  assign ready_next = distance < READY_LIMIT[8:0] && !(word_pending && last_beat_next);

endmodule
