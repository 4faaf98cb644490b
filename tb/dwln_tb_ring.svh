// Register ring agent

  localparam [15:0] READ_MARKER = 16'hc3a5;

  // Frame sources
  localparam integer SOURCE_NONE = 0;
  localparam integer SOURCE_BACKGROUND = 1;
  localparam integer SOURCE_REQUEST = 2;
  localparam integer SOURCE_SCRIPT = 3;

  // Traffic for blocks further east
  bit ring_background = 1'b1;
  integer ring_drive_source = SOURCE_NONE;
  integer ring_drive_item = 0;

  // One register access of this bench
  bit request_pending = 1'b0;
  logic [31:0] request_frame = '0;
  bit response_ready = 1'b0;
  logic [31:0] response_frame = '0;

  // Scripted frames, one per cfg_clk edge, each with its cfg_rst_n level
  localparam integer SCRIPT_LIMIT = 64;
  bit script_active = 1'b0;
  integer script_count = 0;
  integer script_next = 0;
  integer script_first_edge = 0;
  bit script_reset [0:SCRIPT_LIMIT-1];
  bit script_valid [0:SCRIPT_LIMIT-1];
  logic [31:0] script_frame [0:SCRIPT_LIMIT-1];
  logic [31:0] script_result [0:SCRIPT_LIMIT-1];
  bit script_returned [0:SCRIPT_LIMIT-1];

  // Monitor state
  logic [3:0] cfg_rst_history = 4'b1111;
  bit ring_last_valid = 1'b0;
  logic [31:0] ring_last_frame = '0;
  integer ring_last_source = SOURCE_NONE;
  integer ring_last_item = 0;
  bit ring_last_in_reset = 1'b0;
  integer ring_forwarded = 0;
  integer ring_executed = 0;
  integer ring_unexecuted = 0;

  function automatic [31:0] ring_frame(input [3:0] hop, input bit write, input [2:0] status,
                                       input [7:0] address, input [15:0] data);
    return {hop, write, status, address, data};
  endfunction

  // Random frame for another block, or one already executed
  function automatic [31:0] foreign_frame();
    logic [31:0] frame;
    frame = draw(RANDOM_RING);
    if (frame[31:28] == 4'd0 && frame[26:24] == RING_NOT_EXECUTED)
      frame[24] = 1'b1;
    return frame;
  endfunction

  // Check the frame that arrived at the edge before
  function automatic void check_ring(input integer edge_number);
    logic [3:0] hop;
    logic [2:0] status;
    bit write;
    if (ring_out_valid != ring_last_valid) begin
      report_error($sformatf("ring_out_valid is %b after cfg edge %0d, where ring_in_valid was %b",
                             ring_out_valid, edge_number - 1, ring_last_valid));
      return;
    end
    if (!ring_last_valid)
      return;
    hop = ring_last_frame[31:28] - 4'd1;
    write = ring_last_frame[27];
    status = ring_out_data[26:24];
    if (ring_out_data[31:28] != hop)
      report_error($sformatf("frame %h left with HOP %0d instead of %0d", ring_last_frame, ring_out_data[31:28], hop));

    // Frames for other blocks pass unchanged but for HOP
    if (ring_last_frame[31:28] != 4'd0 || ring_last_frame[26:24] != RING_NOT_EXECUTED) begin
      ring_forwarded = ring_forwarded + 1;
      if (ring_out_data[27:0] != ring_last_frame[27:0])
        report_error($sformatf("frame %h for another block left as %h", ring_last_frame, ring_out_data));
      return;
    end

    // Frames for this block
    if (ring_out_data[27] != write || ring_out_data[23:16] != ring_last_frame[23:16])
      report_error($sformatf("frame %h left as %h with another WRITE or ADDR", ring_last_frame, ring_out_data));
    if (ring_last_in_reset) begin
      ring_unexecuted = ring_unexecuted + 1;
      if (ring_out_data[27:0] != ring_last_frame[27:0])
        report_error($sformatf("frame %h arrived at cfg edge %0d inside the configuration reset, but left as %h",
                               ring_last_frame, edge_number - 1, ring_out_data));
    end else begin
      ring_executed = ring_executed + 1;
      if (status == RING_NOT_EXECUTED || status > RING_ILLEGAL)
        report_error($sformatf("frame %h left with status %0d", ring_last_frame, status));
      if (!write && status == RING_BUSY)
        report_error($sformatf("read %h was refused as busy", ring_last_frame));
      if ((write || status == RING_ILLEGAL) && ring_out_data[15:0] != ring_last_frame[15:0])
        report_error($sformatf("frame %h left as %h with changed DATA", ring_last_frame, ring_out_data));
    end

    // Hand the result to its sender
    if (ring_last_source == SOURCE_REQUEST) begin
      response_frame = ring_out_data;
      response_ready = 1'b1;
    end
  endfunction

  // Ring monitor, just before each cfg_clk edge
  always @(cfg_sample) begin
    integer sample_edge;
    sample_edge = cfg_cycle + 1;
    cfg_rst_history = {cfg_rst_history[2:0], cfg_rst_n};
    if (sample_edge >= 2)
      check_ring(sample_edge);
    if (ring_last_source == SOURCE_SCRIPT && ring_out_valid == ring_last_valid && sample_edge >= 2) begin
      script_result[ring_last_item] = ring_out_data;
      script_returned[ring_last_item] = 1'b1;
    end
    ring_last_valid = ring_in_valid;
    ring_last_frame = ring_in_data;
    ring_last_source = ring_drive_source;
    ring_last_item = ring_drive_item;
    ring_last_in_reset = !cfg_rst_history[2] || !cfg_rst_history[3];
  end

  // Ring driver, a quarter period after each cfg_clk edge
  always @(cfg_drive) begin
    ring_drive_source = SOURCE_NONE;
    if (script_active && script_next < script_count) begin
      if (script_next == 0)
        script_first_edge = cfg_cycle + 1;
      cfg_rst_n = script_reset[script_next];
      ring_in_valid = script_valid[script_next];
      ring_in_data = script_frame[script_next];
      ring_drive_source = SOURCE_SCRIPT;
      ring_drive_item = script_next;
      script_next = script_next + 1;
    end else if (request_pending) begin
      ring_in_valid = 1'b1;
      ring_in_data = request_frame;
      ring_drive_source = SOURCE_REQUEST;
      request_pending = 1'b0;
    end else if (ring_background && chance(RANDOM_RING, 50)) begin
      ring_in_valid = 1'b1;
      ring_in_data = foreign_frame();
      ring_drive_source = SOURCE_BACKGROUND;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = draw(RANDOM_RING);
    end
  end

  // Send one frame to this block and wait for it to come back
  task automatic ring_access(input bit write, input [7:0] address, input [15:0] data,
                             output [2:0] status, output [15:0] value);
    integer waited;
    waited = 0;
    response_ready = 1'b0;
    request_frame = ring_frame(4'd0, write, RING_NOT_EXECUTED, address, data);
    request_pending = 1'b1;
    while (!response_ready) begin
      @(cfg_test);
      waited = waited + 1;
      if (waited > 20)
        abort($sformatf("no ring response to the %s of register %h", write ? "write" : "read", address));
    end
    response_ready = 1'b0;
    status = response_frame[26:24];
    value = response_frame[15:0];
  endtask

  task automatic read_register(input [7:0] address, output [15:0] value);
    logic [2:0] status;
    ring_access(1'b0, address, READ_MARKER, status, value);
    if (status != RING_DONE)
      report_error($sformatf("read of register %h returned status %0d", address, status));
  endtask

  task automatic expect_register(input [7:0] address, input [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    if (value != expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(input [7:0] address, input [15:0] data, input [2:0] expected_status, input string what);
    logic [2:0] status;
    logic [15:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != expected_status)
      report_error($sformatf("%s: write of %h to register %h returned status %0d, expected %0d",
                             what, data, address, status, expected_status));
  endtask

  // Poll STATUS until BUSY falls
  task automatic wait_not_busy(input string what);
    logic [15:0] value;
    integer polls;
    polls = 0;
    read_register(REG_STATUS, value);
    while (value[STATUS_BUSY]) begin
      polls = polls + 1;
      if (polls > 40)
        abort($sformatf("%s: STATUS.BUSY still 1 after %0d reads", what, polls));
      read_register(REG_STATUS, value);
    end
  endtask

  // Poll APPLIED until the core reports a channel count
  task automatic wait_applied(input integer channels, input string what);
    logic [15:0] value;
    integer polls;
    polls = 0;
    read_register(REG_APPLIED, value);
    while (value != channels) begin
      polls = polls + 1;
      if (polls > 40)
        abort($sformatf("%s: APPLIED reads %0d, expected %0d", what, value, channels));
      read_register(REG_APPLIED, value);
    end
    expect_register(REG_STATUS, 16'h0002, what);
  endtask

  // Start an apply for a case whose C and SHIFT are in the registers
  task automatic request_apply(input integer id, input string what);
    apply_sent_case[id] = 1'b1;
    write_register(REG_APPLY, 16'h0001, RING_DONE, what);
  endtask

  // Apply a case's channel count and shift
  task automatic apply_case(input integer id);
    write_register(REG_CHANNELS, 16'(case_channels[id]), RING_DONE, "apply");
    write_register(REG_SHIFT, 16'(case_shift[id]), RING_DONE, "apply");
    request_apply(id, "apply");
    wait_not_busy({"apply of ", case_name[id]});
    $display("cycle %0d: apply of %s acknowledged, C = %0d, SHIFT = %0d", cycle, case_name[id], case_channels[id], case_shift[id]);
  endtask

  // Build and play a script
  task automatic script_clear();
    script_count = 0;
  endtask

  task automatic script_add(input bit reset_level, input bit valid, input [31:0] frame);
    script_reset[script_count] = reset_level;
    script_valid[script_count] = valid;
    script_frame[script_count] = frame;
    script_returned[script_count] = 1'b0;
    script_result[script_count] = '0;
    script_count = script_count + 1;
  endtask

  task automatic run_script();
    script_next = 0;
    @(cfg_test);
    script_active = 1'b1;
    while (script_next < script_count)
      @(cfg_test);
    wait_cfg_cycles(2);
    script_active = 1'b0;
    for (int i = 0; i < script_count; i++)
      if (script_valid[i] && !script_returned[i])
        report_error($sformatf("scripted frame %0d (%h) did not come back", i, script_frame[i]));
  endtask

  // Check one scripted frame for this block
  task automatic expect_script(input integer item, input [2:0] status, input [15:0] data, input string what);
    if (script_result[item][26:24] != status || script_result[item][15:0] != data)
      report_error($sformatf("%s: frame %h at cfg edge %0d came back as %h, expected status %0d and DATA %h",
                             what, script_frame[item], script_first_edge + item, script_result[item], status, data));
  endtask
