// Veleta-DWLN top-level testbench

`timescale 1ps/1ps

module dwln_tb;

  `include "dwln_params.vh"

  // Case storage
  localparam integer ACT_DEPTH = 8192;
  localparam integer WGT_DEPTH = 8192;
  localparam integer OUT_DEPTH = 2048;
  localparam integer CASE_LIMIT = 4;
  localparam [31:0] FILL_MARKER = 32'ha5c3_96e1;

  // Columns that one lane holds: seven window slots and a column buffer of four
  localparam integer LANE_COLUMNS = 11;

  // Short core resets, at this many successive cycles (two pixel times)
  localparam integer PULSE_OFFSETS = 14;

  // Register addresses
  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_CHANNELS = 8'h01;
  localparam [7:0] REG_SHIFT = 8'h02;
  localparam [7:0] REG_APPLY = 8'h03;
  localparam [7:0] REG_STATUS = 8'h04;
  localparam [7:0] REG_STATS_LOOP = 8'h05;
  localparam [7:0] REG_APPLIED = 8'h06;

  // Ring frame status
  localparam [2:0] RING_NOT_EXECUTED = 3'd0;
  localparam [2:0] RING_DONE = 3'd1;
  localparam [2:0] RING_BUSY = 3'd2;
  localparam [2:0] RING_ILLEGAL = 3'd3;

  // STATUS bits
  localparam integer STATUS_BUSY = 0;
  localparam integer STATUS_CONFIGURED = 1;
  localparam integer STATUS_ILLEGAL = 2;

  // Random streams
  localparam integer RANDOM_ACT = 0;
  localparam integer RANDOM_WGT = 1;
  localparam integer RANDOM_OUT = 2;
  localparam integer RANDOM_PASS = 3;
  localparam integer RANDOM_RING = 4;
  localparam integer RANDOM_TEST = 5;
  localparam integer RANDOM_STREAMS = 6;

  // Clock timing in ps
  real period_ns = 0.9375;
  integer clk_period = 938;
  integer clk_high = 469;
  integer clk_test_offset = 116;
  integer clk_drive_offset = 234;
  integer clk_sample_offset = 822;

  // Keep every clk event on an even and every cfg_clk event on an odd
  // picosecond, so that the two domains never act in the same time step.
  localparam integer CFG_PERIOD = 5000;
  localparam integer CFG_FIRST_EDGE = 2345;
  localparam integer CFG_TEST_OFFSET = 626;
  localparam integer CFG_DRIVE_OFFSET = 1250;
  localparam integer CFG_SAMPLE_OFFSET = 4600;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [511:0] act_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [63:0] wgt_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_last;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dwln_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  integer seed = 1;
  integer cycle = 0;
  integer cfg_cycle = 0;
  integer cycle_limit = 100000;
  integer error_count = 0;
  logic [31:0] random_state [0:RANDOM_STREAMS-1];

  // Clock-phase events
  event clk_test;
  event clk_drive;
  event clk_sample;
  event cfg_test;
  event cfg_drive;
  event cfg_sample;

  // Loaded cases
  logic [511:0] act_mem [0:ACT_DEPTH-1];
  logic [63:0] wgt_mem [0:WGT_DEPTH-1];
  logic [127:0] out_mem [0:OUT_DEPTH-1];
  string case_name [0:CASE_LIMIT-1];
  integer case_channels [0:CASE_LIMIT-1];
  integer case_shift [0:CASE_LIMIT-1];
  integer case_runs [0:CASE_LIMIT-1];
  integer case_beats [0:CASE_LIMIT-1];
  integer case_act_base [0:CASE_LIMIT-1];
  integer case_wgt_base [0:CASE_LIMIT-1];
  integer case_out_base [0:CASE_LIMIT-1];
  integer case_count = 0;
  integer act_fill = 0;
  integer wgt_fill = 0;
  integer out_fill = 0;

  `include "dwln_tb_streams.svh"
  `include "dwln_tb_ring.svh"
  `include "dwln_tb_tests.svh"

  // Report an error and go on
  function automatic void report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == 21)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endfunction

  // Stop the run at once
  function automatic void abort(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Draw from one random stream
  function automatic [31:0] draw(input integer stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  // Random choices
  function automatic bit chance(input integer stream, input integer percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic integer draw_range(input integer stream, input integer low, input integer high);
    return low + integer'(draw(stream) % (high - low + 1));
  endfunction

  // Load one case from tests/cases
  function automatic integer load_case(input string name);
    logic [15:0] config_words [0:3];
    string folder;
    integer id;
    integer channels;
    integer groups;
    integer act_count;
    integer wgt_count;
    integer out_count;
    folder = {"tests/cases/", name, "/"};
    id = case_count;
    if (id >= CASE_LIMIT)
      abort("too many cases loaded");

    // Read C, SHIFT and RUNS
    for (int i = 0; i < 4; i++)
      config_words[i] = 16'hdead;
    $readmemh({folder, "cfg.mem"}, config_words, 0, 2);
    if (config_words[2] == 16'hdead || config_words[3] != 16'hdead)
      abort({"cannot read ", folder, "cfg.mem"});
    channels = integer'(config_words[0]);
    if (channels < 96 || channels > 384 || channels % GROUP != 0)
      abort($sformatf("case %s has an illegal channel count %0d for LANES = %0d", name, channels, LANES));
    groups = channels / GROUP;
    case_name[id] = name;
    case_channels[id] = channels;
    case_shift[id] = integer'(config_words[1]);
    case_runs[id] = integer'(config_words[2]);
    case_beats[id] = 22 * LANES * groups;
    act_count = case_runs[id] * case_beats[id];
    wgt_count = 7 * channels;
    out_count = case_runs[id] * channels;
    if (act_fill + act_count >= ACT_DEPTH || wgt_fill + wgt_count >= WGT_DEPTH || out_fill + out_count >= OUT_DEPTH)
      abort({"no room for case ", name});

    // Mark each range first, because $readmemh only warns about a missing or short file
    for (int i = act_fill; i <= act_fill + act_count; i++)
      act_mem[i] = {16{FILL_MARKER}};
    for (int i = wgt_fill; i <= wgt_fill + wgt_count; i++)
      wgt_mem[i] = {2{FILL_MARKER}};
    for (int i = out_fill; i <= out_fill + out_count; i++)
      out_mem[i] = {4{FILL_MARKER}};
    $readmemh({folder, "act.mem"}, act_mem, act_fill, act_fill + act_count - 1);
    $readmemh({folder, "wgt.mem"}, wgt_mem, wgt_fill, wgt_fill + wgt_count - 1);
    $readmemh({folder, "out.mem"}, out_mem, out_fill, out_fill + out_count - 1);
    if (act_mem[act_fill + act_count - 1] == {16{FILL_MARKER}} || act_mem[act_fill + act_count] != {16{FILL_MARKER}})
      abort({folder, "act.mem does not hold RUNS x 2.75C beats"});
    if (wgt_mem[wgt_fill + wgt_count - 1] == {2{FILL_MARKER}} || wgt_mem[wgt_fill + wgt_count] != {2{FILL_MARKER}})
      abort({folder, "wgt.mem does not hold 7C beats"});
    if (out_mem[out_fill + out_count - 1] == {4{FILL_MARKER}} || out_mem[out_fill + out_count] != {4{FILL_MARKER}})
      abort({folder, "out.mem does not hold RUNS x C words"});

    case_act_base[id] = act_fill;
    case_wgt_base[id] = wgt_fill;
    case_out_base[id] = out_fill;
    act_fill = act_fill + act_count;
    wgt_fill = wgt_fill + wgt_count;
    out_fill = out_fill + out_count;
    case_count = case_count + 1;
    $display("cycle %0d: loaded %s: C = %0d, SHIFT = %0d, %0d runs of %0d beats", cycle, name, channels, case_shift[id], case_runs[id], case_beats[id]);
    return id;
  endfunction

  // Wait for test points
  task automatic wait_cycles(input integer count);
    repeat (count) @(clk_test);
  endtask

  task automatic wait_cfg_cycles(input integer count);
    repeat (count) @(cfg_test);
  endtask

  // Clock-phase events of both domains
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      abort($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    #(clk_test_offset) -> clk_test;
    #(clk_drive_offset - clk_test_offset) -> clk_drive;
    #(clk_sample_offset - clk_drive_offset) -> clk_sample;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    #(CFG_TEST_OFFSET) -> cfg_test;
    #(CFG_DRIVE_OFFSET - CFG_TEST_OFFSET) -> cfg_drive;
    #(CFG_SAMPLE_OFFSET - CFG_DRIVE_OFFSET) -> cfg_sample;
  end

  // Core clock, period from +period_ns rounded to the ps
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high = clk_period / 2;
    clk_test_offset = 2 * (clk_period / 16);
    clk_drive_offset = 2 * (clk_period / 8);
    clk_sample_offset = clk_period - 2 * (clk_period / 16);
    #(clk_period);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_period - clk_high);
    end
  end

  // Configuration clock
  initial begin
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD - CFG_PERIOD / 2);
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < RANDOM_STREAMS; i++)
      random_state[i] = (32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (i + 1)) | 32'd1;
    @(clk_test);
    $display("test %s, seed %0d, clk period %0d ps, cfg_clk period %0d ps, LANES = %0d", test_name, seed, clk_period, CFG_PERIOD, LANES);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_pulse": test_reset_pulse();
      "corner": test_corner();
      "ring": test_ring();
      "layer_change": test_layer_change();
      "power_up": test_power_up();
      "apply_reset": test_apply_reset();
      default: abort({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
