// Output reorder unit

module dwln_reorder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [4:0]   cfg_groups,
  input  wire [7:0]   norm_valid,
  input  wire [255:0] norm_data,
  output wire [7:0]   norm_ready,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [127:0] out_data,
  output wire         out_last,
  output reg          run_done,
  output wire         empty
);

  `include "dwln_params.vh"

  // Tile gathers
  reg  [8:0]    read_address;
  reg  [2:0]    read_tile;
  wire          read_present;
  wire [7:0]    write_grant;
  wire [7:0]    ready_next;
  wire [7:0]    complete;
  wire [7:0]    gathering;
  wire [7:0]    word_valid;
  wire [1023:0] word;
  wire [71:0]   word_address;
  wire [71:0]   written_address;

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
      dwln_reorder_gather #(
        .TILE (tile)
      ) u_gather (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .norm_valid      (norm_valid[tile]),
        .norm_data       (norm_data[32 * tile +: 32]),
        .read_address    (read_address),
        .write_grant     (write_grant[tile]),
        .norm_ready      (norm_ready[tile]),
        .ready_next      (ready_next[tile]),
        .complete        (complete[tile]),
        .gathering       (gathering[tile]),
        .word_valid      (word_valid[tile]),
        .word            (word[128 * tile +: 128]),
        .word_address    (word_address[9 * tile +: 9]),
        .written_address (written_address[9 * tile +: 9])
      );
    end
  endgenerate

  // One ready for all tiles keeps them in step, which the statistics unit
  // relies on. The tile whose word the reader waits for may go on alone, so
  // that a tile left behind can never be locked out by the others.
  reg  [7:0] ready_copy;
  wire [7:0] waited_for;

  assign waited_for = read_present ? 8'd0 : 8'd1 << read_tile;

  always @(posedge clk) begin
    if (!rst_n)
      ready_copy <= 8'd0;
    else
      ready_copy <= {8{&ready_next}} | (ready_next & waited_for);
  end

  assign norm_ready = ready_copy;

  // Write the lowest waiting tile first
  function [2:0] lowest_tile;
    input [7:0] waiting;
    integer index;
    begin
      lowest_tile = 3'd0;
      for (index = 7; index >= 0; index = index - 1) begin
        if (waiting[index])
          lowest_tile = index[2:0];
      end
    end
  endfunction

  wire       write_any;
  wire [2:0] write_tile;
  wire [8:0] write_address;
  wire       write_bank;

  assign write_tile = lowest_tile(word_valid);
  assign write_any = |word_valid;
  assign write_grant = word_valid & ~(word_valid - 8'd1);
  assign write_address = word_address[9 * write_tile +: 9];
  assign write_bank = write_address[0];

  // Read the next word in channel order once it is written, the output has
  // room for it and its bank is not being written
  reg  [1:0] read_lane;
  reg  [4:0] read_group;
  reg        fetch_issued;
  reg        fetch_arriving;
  wire [1:0] held;
  wire       read_room;
  wire       read_bank;
  wire       read_last;
  wire       read_go;

  assign read_present = written_address[9 * read_tile +: 9] != read_address;
  assign read_room = {1'b0, held} + fetch_issued + fetch_arriving < 3'd3;
  assign read_bank = read_address[0];
  assign read_last = read_group == cfg_groups - 5'd1 && read_tile == 3'd7 && read_lane == LANES - 1;
  assign read_go = read_present & read_room & ~(write_any & (write_bank == read_bank));

  always @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 9'd0;
      read_tile <= 3'd0;
      read_lane <= 2'd0;
      read_group <= 5'd0;
    end else if (read_go) begin
      read_address <= read_address + 9'd1;
      if (read_lane != LANES - 1) begin
        read_lane <= read_lane + 2'd1;
      end else begin
        read_lane <= 2'd0;
        read_tile <= read_tile + 3'd1;
        if (read_last)
          read_group <= 5'd0;
        else if (read_tile == 3'd7)
          read_group <= read_group + 5'd1;
      end
    end
  end

  // Bank port registers
  reg          even_ce;
  reg          even_we;
  reg  [7:0]   even_address;
  reg          odd_ce;
  reg          odd_we;
  reg  [7:0]   odd_address;
  reg  [127:0] write_data;
  wire         write_clk;
  wire         write_even;
  wire         write_odd;

  assign write_even = write_any & ~write_bank;
  assign write_odd = write_any & write_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      even_ce <= 1'b0;
      odd_ce <= 1'b0;
    end else begin
      even_ce <= write_even | (read_go & ~read_bank);
      odd_ce <= write_odd | (read_go & read_bank);
    end
  end

  always @(posedge clk) begin
    even_we <= write_even;
    odd_we <= write_odd;
    even_address <= write_even ? write_address[8:1] : read_address[8:1];
    odd_address <= write_odd ? write_address[8:1] : read_address[8:1];
  end

  dwln_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= word[128 * write_tile +: 128];
  end

  // Even and odd channel banks
  wire [127:0] even_rdata;
  wire [127:0] odd_rdata;

  dwln_sram_256x128 u_even_bank (
    .clk   (clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_address),
    .wdata (write_data),
    .rdata (even_rdata)
  );

  dwln_sram_256x128 u_odd_bank (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_address),
    .wdata (write_data),
    .rdata (odd_rdata)
  );

  // Track reads until their data returns
  reg issued_bank;
  reg issued_last;
  reg arriving_bank;
  reg arriving_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_arriving <= 1'b0;
    end else begin
      fetch_issued <= read_go;
      fetch_arriving <= fetch_issued;
    end
  end

  always @(posedge clk) begin
    issued_bank <= read_bank;
    issued_last <= read_last;
    arriving_bank <= issued_bank;
    arriving_last <= issued_last;
  end

  // Output skid buffer
  dwln_out_skid u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fetch_arriving),
    .push_data (arriving_bank ? odd_rdata : even_rdata),
    .push_last (arriving_last),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .held      (held)
  );

  // Run end and occupancy
  reg        transferred;
  reg  [9:0] held_words;
  wire [3:0] completions;

  assign completions = complete[0] + complete[1] + complete[2] + complete[3] + complete[4] + complete[5] + complete[6] + complete[7];

  always @(posedge clk) begin
    if (!rst_n) begin
      run_done <= 1'b0;
      transferred <= 1'b0;
      held_words <= 10'd0;
    end else begin
      run_done <= out_valid & out_ready & out_last;
      transferred <= out_valid & out_ready;
      held_words <= held_words + {6'd0, completions} - {9'd0, transferred};
    end
  end

  assign empty = held_words == 10'd0 && gathering == 8'd0;

endmodule
