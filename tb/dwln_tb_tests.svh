// Test sequences

  // Close the run with its verdict
  task automatic finish_test();
    if (act_queue.size() != 0 || wgt_queue.size() != 0 || expect_queue.size() != 0)
      report_error($sformatf("%0d activation beats, %0d weight beats and %0d words left over",
                             act_queue.size(), wgt_queue.size(), expect_queue.size()));
    $display("cycle %0d: %0d words checked in %0d runs, %0d dropped by core resets", cycle, words_checked, runs_completed, words_dropped);
    $display("cycle %0d: %0d pass-through beats, latency %0d to %0d cycles", cycle, pass_beats, pass_latency_min, pass_latency_max);
    $display("cycle %0d: ring frames %0d forwarded, %0d executed, %0d forwarded unexecuted", cycle, ring_forwarded, ring_executed, ring_unexecuted);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Queue every run of a case
  task automatic queue_case(input integer id);
    for (int run = 0; run < case_runs[id]; run++)
      queue_run(id, run, run == 0);
  endtask

  // Sustained stream at C = 96 and C = 384
  task automatic test_workload();
    integer first;
    integer second;
    integer bound;
    logic [15:0] stats_loop;
    cycle_limit = 40000;
    first = load_case("c96_random");
    second = load_case("c384_random");
    out_mode = OUT_ALWAYS;
    pass_valid_percent = 100;

    // First layer, offered from the reset on
    load_weights(first);
    queue_case(first);
    bring_up();
    expect_register(REG_ID, 16'hd700 | 16'(LANES), "ID");
    apply_case(first);
    wait_act_taken(first, case_runs[first] * case_beats[first], 20000);

    // Second layer, applied once the first has sent its last beat
    apply_case(second);
    load_weights(second);
    queue_case(second);
    wait_traffic_done(30000);

    // Figures
    read_register(REG_STATS_LOOP, stats_loop);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE run_interval_c96 %0d", interval_max_case[first]);
    $display("FIGURE run_interval_c384 %0d", interval_max_case[second]);
    $display("FIGURE stats_loop_cycles %0d", stats_loop);
    $display("FIGURE passthrough_cycles_min %0d", pass_latency_min);
    $display("FIGURE passthrough_cycles_max %0d", pass_latency_max);
    $display("FIGURE cycles %0d", cycle);

    // Check the figures against their bounds
    for (int i = 0; i < 2; i++) begin
      integer id;
      id = (i == 0) ? first : second;
      bound = 15 * case_channels[id] / LANES;
      if (interval_count_case[id] != case_runs[id] - 1)
        report_error($sformatf("%0d run intervals measured for %s, expected %0d", interval_count_case[id], case_name[id], case_runs[id] - 1));
      if (interval_max_case[id] > bound)
        report_error($sformatf("run interval of %s is %0d cycles, over the bound 15C/LANES = %0d", case_name[id], interval_max_case[id], bound));
    end
    if (stats_loop == 0 || stats_loop > 24)
      report_error($sformatf("STATS_LOOP reads %0d, expected 1 to 24", stats_loop));
    if (pass_beats == 0 || pass_latency_min != 2 || pass_latency_max != 2)
      report_error($sformatf("pass-through latency %0d to %0d cycles over %0d beats, expected exactly 2", pass_latency_min, pass_latency_max, pass_beats));

    // Check that each layer's first beats went in back to back. Every window
    // and column buffer is empty at a layer start, and the bench offers a beat
    // in every cycle, so the stream may not be held before the lanes are full.
    for (int i = 0; i < 2; i++) begin
      integer id;
      id = (i == 0) ? first : second;
      $display("cycle %0d: %s: the first %0d beats went in at consecutive edges from edge %0d",
               cycle, case_name[id], act_streak_case[id], act_first_edge_case[id]);
      if (act_streak_case[id] < LANE_COLUMNS * LANES)
        report_error($sformatf("%s: only the first %0d beats went in at consecutive edges, but the empty lanes hold %0d",
                               case_name[id], act_streak_case[id], LANE_COLUMNS * LANES));
    end
  endtask

  // Random gaps and output stalls, with long stalls at C = 384
  task automatic test_stalls();
    integer first;
    integer second;
    integer long_stall;
    cycle_limit = 60000;
    first = load_case("c96_random");
    second = load_case("c384_random");
    act_gap_percent = draw_range(RANDOM_TEST, 5, 35);
    wgt_gap_percent = draw_range(RANDOM_TEST, 10, 50);
    pass_valid_percent = 50;
    out_mode = OUT_STALLS;
    out_ready_percent = draw_range(RANDOM_TEST, 40, 90);
    stall_min = 20;
    stall_max = 600;
    open_min = 50;
    open_max = 400;
    $display("activation gaps %0d%%, weight gaps %0d%%, out_ready %0d%% between stalls",
             act_gap_percent, wgt_gap_percent, out_ready_percent);

    // First layer with short stalls
    load_weights(first);
    queue_case(first);
    bring_up();
    apply_case(first);
    wait_act_taken(first, case_runs[first] * case_beats[first], 30000);

    // Second layer with one stall long enough to back up into the tiles
    apply_case(second);
    load_weights(second);
    queue_case(second);
    while (!(sampled_out_valid && wgt_done_edge_case[second] >= 0))
      @(clk_test);
    long_stall = draw_range(RANDOM_TEST, 3200, 4000);
    out_mode = OUT_HOLD;
    act_blocked_longest = 0;
    $display("cycle %0d: output held for %0d cycles while runs of %s arrive", cycle, long_stall, case_name[second]);
    wait_cycles(long_stall);
    out_mode = OUT_STALLS;
    stall_min = 200;
    stall_max = 1500;
    open_min = 100;
    open_max = 600;
    out_ready_percent = 75;
    wait_traffic_done(30000);
    $display("cycle %0d: longest output stall %0d cycles, activation stream held back for up to %0d cycles after the long stall began",
             cycle, out_stall_longest, act_blocked_longest);
  endtask

  // Core reset alone in mid-traffic, and while an apply request is raised
  task automatic test_reset_core();
    integer first;
    integer second;
    integer act_before;
    integer wgt_before;
    integer words_before;
    logic [15:0] value;
    cycle_limit = 40000;
    first = load_case("c96_random");
    second = load_case("c192_layer");
    out_mode = OUT_RANDOM;
    out_ready_percent = 50;
    pass_valid_percent = 70;
    load_weights(first);
    queue_case(first);
    bring_up();
    apply_case(first);

    // Reach mid-traffic with an apply pending
    wait_act_taken(first, case_beats[first] + case_beats[first] / 2, 10000);
    out_mode = OUT_HOLD;
    apply_case(second);
    expect_register(REG_STATUS, 16'h0002, "apply pending");
    expect_register(REG_APPLIED, 16'(case_channels[first]), "apply pending");
    if (expect_queue.size() == 0)
      report_error("no run in flight when the core reset starts");

    // Reset the core alone, offering the next layer's beats throughout
    core_reset_begin();
    load_weights(second);
    queue_run(second, 0, 1'b1);
    queue_run(second, 1, 1'b0);
    act_before = act_taken;
    wgt_before = wgt_taken;
    words_before = words_checked;
    out_mode = OUT_ALWAYS;
    wait_cycles(20);
    core_reset_end();

    // Check the first cycle after the reset and the state reported
    while (cycle < core_release_edge + 3)
      @(clk_test);
    if (!sampled_act_valid || !sampled_wgt_valid)
      report_error("the bench offered no beats in the first cycle after the core reset");
    wait_cycles(24);
    expect_register(REG_STATUS, 16'h0000, "after core reset");
    expect_register(REG_APPLIED, 16'h0000, "after core reset");
    expect_register(REG_CHANNELS, 16'(case_channels[second]), "after core reset");
    expect_register(REG_SHIFT, 16'(case_shift[second]), "after core reset");
    wait_cycles(64);
    if (act_taken != act_before || wgt_taken != wgt_before || words_checked != words_before)
      report_error($sformatf("after the core reset and before any apply, %0d activation beats, %0d weight beats and %0d words were transferred",
                             act_taken - act_before, wgt_taken - wgt_before, words_checked - words_before));
    $display("cycle %0d: core unconfigured after reset, offered beats not taken", cycle);

    // Apply again and run the pending layer
    request_apply(second, "apply after core reset");
    wait_not_busy("apply after core reset");
    wait_applied(case_channels[second], "apply after core reset");
    out_mode = OUT_RANDOM;
    wait_traffic_done(10000);

    // Reset the core while an apply request is raised
    core_reset_begin();
    write_register(REG_CHANNELS, 16'(case_channels[first]), RING_DONE, "apply during core reset");
    write_register(REG_SHIFT, 16'(case_shift[first]), RING_DONE, "apply during core reset");
    request_apply(first, "apply during core reset");
    wait_cycles(30);
    read_register(REG_STATUS, value);
    if (value != 16'h0001)
      report_error($sformatf("STATUS reads %h during the core reset with an apply raised, expected 0001", value));
    core_reset_end();
    wait_not_busy("apply raised across core reset");
    wait_applied(case_channels[first], "apply raised across core reset");
    load_weights(first);
    queue_run(first, 0, 1'b1);
    queue_run(first, 1, 1'b0);
    wait_traffic_done(10000);
  endtask

  // Short core resets at successive cycles after the last beat of a run,
  // while the partial sums of its last group travel to the statistics unit.
  // The two runs after each reset must be exact.
  task automatic test_reset_pulse();
    integer layer;
    integer goal;
    integer wgt_before;
    integer polls;
    logic [15:0] value;
    cycle_limit = 40000;
    layer = load_case("c96_random");
    out_mode = OUT_ALWAYS;
    pass_valid_percent = 70;
    load_weights(layer);
    goal = 2 * case_beats[layer];
    queue_run(layer, 0, 1'b1);
    queue_run(layer, 1, 1'b0);
    bring_up();
    apply_case(layer);

    for (int offset = 0; offset < PULSE_OFFSETS; offset++) begin
      // Reset a fixed number of cycles after the last beat of run 1
      wait_act_taken(layer, goal, 10000);
      wait_cycles(offset);
      if (expect_queue.size() != case_channels[layer])
        report_error($sformatf("%0d words of run 0 are still in flight when the core reset of offset %0d starts",
                               expect_queue.size() - case_channels[layer], offset));
      core_reset_pulse();

      // Offer the weights at once, which the core must leave until the apply
      wgt_before = wgt_taken;
      load_weights(layer);
      polls = 0;
      read_register(REG_STATUS, value);
      while (value != 16'h0000 && polls < 8) begin
        polls = polls + 1;
        read_register(REG_STATUS, value);
      end
      if (value != 16'h0000)
        report_error($sformatf("STATUS reads %h after a short core reset, expected 0000", value));
      if (wgt_taken != wgt_before)
        report_error($sformatf("%0d weight beats taken after a short core reset and before any apply", wgt_taken - wgt_before));

      // Apply again and send both runs
      request_apply(layer, "apply after a short core reset");
      wait_not_busy("apply after a short core reset");
      wait_applied(case_channels[layer], "apply after a short core reset");
      goal = act_taken_case[layer] + 2 * case_beats[layer];
      queue_run(layer, 0, 1'b1);
      queue_run(layer, 1, 1'b0);
    end
    wait_traffic_done(10000);
    read_register(REG_STATS_LOOP, value);
    if (value == 0 || value > 24)
      report_error($sformatf("STATS_LOOP reads %0d after the last short core reset and two runs, expected 1 to 24", value));
    $display("cycle %0d: %0d short core resets, each followed by two runs", cycle, PULSE_OFFSETS);
  endtask

  // Configuration reset alone in mid-traffic, and during an apply
  task automatic test_reset_cfg();
    integer first;
    integer second;
    logic [15:0] value;
    integer polls;
    cycle_limit = 40000;
    first = load_case("c96_random");
    second = load_case("c192_layer");
    out_mode = OUT_RANDOM;
    out_ready_percent = 70;
    act_gap_percent = 10;
    pass_valid_percent = 70;
    load_weights(first);
    for (int run = 0; run < 4; run++)
      queue_run(first, run, run == 0);
    bring_up();
    apply_case(first);
    wait_act_taken(first, case_beats[first], 10000);

    // Move the registers off their defaults
    write_register(REG_CHANNELS, 16'(case_channels[second]), RING_DONE, "before configuration reset");
    write_register(REG_SHIFT, 16'(case_shift[second]), RING_DONE, "before configuration reset");

    // Reset the configuration with accesses through it
    script_clear();
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_ID, READ_MARKER));
    script_add(1'b0, 1'b1, foreign_frame());
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_CHANNELS, READ_MARKER));
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_CHANNELS, 16'd120));
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_ID, 16'hbeef));
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_APPLY, 16'h0001));
    script_add(1'b0, 1'b0, foreign_frame());
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_STATUS, READ_MARKER));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_SHIFT, 16'h0007));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_SHIFT, READ_MARKER));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_CHANNELS, READ_MARKER));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_SHIFT, READ_MARKER));
    run_script();
    $display("cycle %0d: configuration reset from cfg edge %0d to %0d", cycle, script_first_edge + 1, script_first_edge + 7);
    expect_script(0, RING_DONE, 16'hd700 | 16'(LANES), "edge F - 1");
    expect_script(2, RING_DONE, 16'(case_channels[second]), "edge F + 1");
    expect_script(3, RING_NOT_EXECUTED, 16'd120, "edge F + 2");
    expect_script(4, RING_NOT_EXECUTED, 16'hbeef, "edge F + 3");
    expect_script(5, RING_NOT_EXECUTED, 16'h0001, "edge F + 4");
    expect_script(7, RING_NOT_EXECUTED, READ_MARKER, "edge R");
    expect_script(8, RING_NOT_EXECUTED, 16'h0007, "edge R + 1");
    expect_script(9, RING_NOT_EXECUTED, READ_MARKER, "edge R + 2");
    expect_script(10, RING_DONE, 16'd96, "first access after configuration reset");
    expect_script(11, RING_DONE, 16'd0, "after configuration reset");

    // Check the defaults and the state the core kept
    expect_register(REG_APPLY, 16'h0000, "after configuration reset");
    polls = 0;
    read_register(REG_STATUS, value);
    while (value != 16'h0002 && polls < 8) begin
      polls = polls + 1;
      read_register(REG_STATUS, value);
    end
    if (value != 16'h0002)
      report_error($sformatf("STATUS reads %h after the configuration reset, expected 0002", value));
    expect_register(REG_APPLIED, 16'(case_channels[first]), "after configuration reset");

    // Apply during a configuration reset, with runs in flight
    wait_act_taken(first, 4 * case_beats[first], 10000);
    out_mode = OUT_RANDOM;
    out_ready_percent = 40;
    write_register(REG_CHANNELS, 16'(case_channels[second]), RING_DONE, "before apply");
    write_register(REG_SHIFT, 16'(case_shift[second]), RING_DONE, "before apply");
    apply_sent_case[second] = 1'b1;
    script_clear();
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_APPLY, 16'h0001));
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_SHIFT, 16'h0009));
    script_add(1'b0, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_STATUS, READ_MARKER));
    for (int i = 0; i < 4; i++)
      script_add(1'b0, 1'b1, foreign_frame());
    script_add(1'b1, 1'b0, foreign_frame());
    script_add(1'b1, 1'b1, foreign_frame());
    script_add(1'b1, 1'b1, foreign_frame());
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_ID, READ_MARKER));
    run_script();
    expect_script(0, RING_DONE, 16'h0001, "apply");
    expect_script(1, RING_BUSY, 16'h0009, "write while the apply is raised");
    if (script_result[2][26:24] != RING_DONE || script_result[2][STATUS_BUSY] != 1'b1)
      report_error($sformatf("STATUS read while the apply is raised came back as %h", script_result[2]));
    expect_script(10, RING_DONE, 16'hd700 | 16'(LANES), "first access after configuration reset");
    wait_not_busy("apply cut by configuration reset");
    expect_register(REG_CHANNELS, 16'd96, "after configuration reset");
    expect_register(REG_SHIFT, 16'd0, "after configuration reset");

    // Find which outcome the design chose, and hold it to it
    wait_traffic_done(10000);
    wait_cycles(64);
    read_register(REG_APPLIED, value);
    if (value == case_channels[second]) begin
      $display("cycle %0d: the core had captured the apply before the reset and now runs C = %0d", cycle, value);
      if (!sampled_wgt_ready)
        report_error("APPLIED shows the new layer, but wgt_ready is 0");
      expect_register(REG_STATUS, 16'h0002, "apply captured before configuration reset");
      load_weights(second);
      queue_run(second, 0, 1'b1);
      queue_run(second, 1, 1'b0);
    end else if (value == case_channels[first]) begin
      $display("cycle %0d: the apply was dropped by the reset, the core keeps C = %0d", cycle, value);
      if (sampled_wgt_ready || !sampled_act_ready)
        report_error($sformatf("the core keeps its layer, but wgt_ready is %b and act_ready is %b", sampled_wgt_ready, sampled_act_ready));
      queue_run(first, 4, 1'b1);
      queue_run(first, 5, 1'b0);
    end else begin
      report_error($sformatf("APPLIED reads %0d after an apply cut by the configuration reset", value));
    end
    out_mode = OUT_ALWAYS;
    wait_traffic_done(10000);
  endtask

  // Saturation, ties, constant channels, zero pixels, both clamps, every seed and low variance
  task automatic test_corner();
    integer corner;
    integer negative;
    integer sweep;
    integer low_variance;
    cycle_limit = 30000;
    corner = load_case("corner");
    negative = load_case("c120_negvar");
    sweep = load_case("seed_sweep");
    low_variance = load_case("low_variance");
    out_mode = OUT_RANDOM;
    out_ready_percent = 85;
    act_gap_percent = 10;
    wgt_gap_percent = 20;
    load_weights(corner);
    queue_case(corner);
    bring_up();
    apply_case(corner);
    wait_traffic_done(10000);
    apply_case(negative);
    load_weights(negative);
    queue_case(negative);
    wait_traffic_done(10000);
    apply_case(sweep);
    load_weights(sweep);
    queue_case(sweep);
    wait_traffic_done(10000);
    apply_case(low_variance);
    load_weights(low_variance);
    queue_case(low_variance);
    wait_traffic_done(10000);
  endtask

  // Register accesses, refusals and the ring hop
  task automatic test_ring();
    integer layer;
    integer illegal [0:5];
    logic [2:0] status;
    logic [15:0] value;
    logic [7:0] unknown [0:4];
    cycle_limit = 20000;
    layer = load_case("c96_random");
    out_mode = OUT_ALWAYS;

    // Offer weights that no refused apply may take
    load_weights(layer);
    bring_up();

    // Identity and defaults
    expect_register(REG_ID, 16'hd700 | 16'(LANES), "ID");
    expect_register(REG_CHANNELS, 16'd96, "default");
    expect_register(REG_SHIFT, 16'd0, "default");
    expect_register(REG_APPLY, 16'd0, "default");
    expect_register(REG_STATUS, 16'd0, "default");
    expect_register(REG_STATS_LOOP, 16'd0, "default");
    expect_register(REG_APPLIED, 16'd0, "default");

    // Unused bits
    write_register(REG_CHANNELS, 16'hfe00 | 16'd192, RING_DONE, "unused bits");
    expect_register(REG_CHANNELS, 16'd192, "unused bits");
    write_register(REG_SHIFT, 16'hfff9, RING_DONE, "unused bits");
    expect_register(REG_SHIFT, 16'd9, "unused bits");
    write_register(REG_APPLY, 16'hfffe, RING_DONE, "APPLY without bit 0");
    expect_register(REG_STATUS, 16'd0, "APPLY without bit 0");
    expect_register(REG_APPLY, 16'd0, "APPLY reads 0");

    // Read-only registers
    write_register(REG_ID, 16'hffff, RING_ILLEGAL, "read-only");
    write_register(REG_STATUS, 16'hffff, RING_ILLEGAL, "read-only");
    write_register(REG_STATS_LOOP, 16'hffff, RING_ILLEGAL, "read-only");
    write_register(REG_APPLIED, 16'hffff, RING_ILLEGAL, "read-only");
    expect_register(REG_ID, 16'hd700 | 16'(LANES), "after write to ID");
    expect_register(REG_STATUS, 16'd0, "after write to STATUS");
    expect_register(REG_STATS_LOOP, 16'd0, "after write to STATS_LOOP");
    expect_register(REG_APPLIED, 16'd0, "after write to APPLIED");

    // Unknown addresses
    unknown[0] = 8'h07;
    unknown[1] = 8'h08;
    unknown[2] = 8'h41;
    unknown[3] = 8'h81;
    unknown[4] = 8'hff;
    for (int i = 0; i < 5; i++) begin
      ring_access(1'b0, unknown[i], 16'h1200 | 16'(i), status, value);
      if (status != RING_ILLEGAL || value != (16'h1200 | 16'(i)))
        report_error($sformatf("read of unknown address %h returned status %0d and DATA %h", unknown[i], status, value));
      write_register(unknown[i], 16'hffff, RING_ILLEGAL, "unknown address");
    end
    expect_register(REG_CHANNELS, 16'd192, "after writes to unknown addresses");
    expect_register(REG_SHIFT, 16'd9, "after writes to unknown addresses");

    // Illegal channel counts refuse the apply
    illegal[0] = 0;
    illegal[1] = 3 * GROUP;
    illegal[2] = 104;
    illegal[3] = 384 + GROUP;
    illegal[4] = 511;
    illegal[5] = 95;
    for (int i = 0; i < 6; i++) begin
      write_register(REG_CHANNELS, 16'(illegal[i]), RING_DONE, "illegal count");
      write_register(REG_APPLY, 16'h0001, RING_ILLEGAL, $sformatf("apply of C = %0d", illegal[i]));
      expect_register(REG_STATUS, 16'h0004, $sformatf("apply of C = %0d", illegal[i]));
    end
    wait_cycles(32);
    expect_register(REG_APPLIED, 16'd0, "after illegal applies");
    if (wgt_taken != 0)
      report_error($sformatf("%0d weight beats taken without a legal apply", wgt_taken));
    $display("cycle %0d: illegal channel counts refused", cycle);

    // Writes refused while the apply is raised
    write_register(REG_CHANNELS, 16'(case_channels[layer]), RING_DONE, "legal apply");
    write_register(REG_SHIFT, 16'(case_shift[layer]), RING_DONE, "legal apply");
    apply_sent_case[layer] = 1'b1;
    script_clear();
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_APPLY, 16'h0001));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_CHANNELS, 16'd192));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_SHIFT, 16'd4));
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_APPLY, 16'h0001));
    run_script();
    expect_script(0, RING_DONE, 16'h0001, "legal apply");
    expect_script(1, RING_BUSY, 16'd192, "write while the apply is raised");
    expect_script(2, RING_BUSY, 16'd4, "write while the apply is raised");
    expect_script(3, RING_BUSY, 16'h0001, "apply while the apply is raised");
    wait_not_busy("legal apply");
    expect_register(REG_CHANNELS, 16'(case_channels[layer]), "captured values");
    expect_register(REG_SHIFT, 16'(case_shift[layer]), "captured values");
    wait_applied(case_channels[layer], "legal apply");
    $display("cycle %0d: writes refused while the apply was raised", cycle);

    // Two runs on the captured configuration
    queue_run(layer, 0, 1'b1);
    queue_run(layer, 1, 1'b0);
    wait_traffic_done(10000);
    read_register(REG_STATS_LOOP, value);
    if (value == 0 || value > 24)
      report_error($sformatf("STATS_LOOP reads %0d after two runs, expected 1 to 24", value));

    // Every HOP and STATUS on the way through
    script_clear();
    for (int hop = 0; hop < 16; hop++) begin
      script_add(1'b1, 1'b1, {4'(hop), 1'b1, 3'(hop == 0 ? 5 : hop), 8'(hop), 16'(hop * 4097)});
      script_add(1'b1, hop % 3 != 0, {4'(hop), 1'b0, 3'(hop), 8'(hop + 16), 16'(~hop)});
      script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_ID, READ_MARKER));
    end
    run_script();
    for (int hop = 0; hop < 16; hop++)
      expect_script(3 * hop + 2, RING_DONE, 16'hd700 | 16'(LANES), "ID between forwarded frames");
    $display("cycle %0d: %0d frames forwarded, %0d executed", cycle, ring_forwarded, ring_executed);
  endtask

  // An apply captured while a run of the first layer is being sent
  task automatic test_layer_change();
    integer first;
    integer second;
    integer captured;
    integer last_beat_edge;
    cycle_limit = 30000;
    first = load_case("c96_random");
    second = load_case("c192_layer");
    out_mode = OUT_RANDOM;
    out_ready_percent = 80;

    // The second layer's weights wait behind the first's
    load_weights(first);
    load_weights(second);
    queue_run(first, 0, 1'b1);
    queue_run(first, 1, 1'b0);
    bring_up();
    apply_case(first);

    // Apply the second layer early in run 1
    wait_act_taken(first, case_beats[first] + 24, 10000);
    apply_case(second);
    captured = act_taken_case[first];
    if (captured >= 2 * case_beats[first])
      report_error($sformatf("the apply was acknowledged only after %0d beats, when run 1 had been sent", captured));
    $display("cycle %0d: apply acknowledged after beat %0d of run 1", cycle, captured - case_beats[first]);
    queue_run(second, 0, 1'b1);
    queue_run(second, 1, 1'b0);

    // Check act_ready from the last beat of run 1 until the new weights are in
    while (act_taken_case[first] < 2 * case_beats[first])
      @(clk_test);
    last_beat_edge = act_last_edge_case[first];
    while (wgt_done_edge_case[second] < 0 || cycle <= wgt_done_edge_case[second]) begin
      @(clk_test);
      if (cycle > last_beat_edge && (wgt_done_edge_case[second] < 0 || cycle <= wgt_done_edge_case[second]) && sampled_act_ready)
        report_error($sformatf("act_ready is 1 at edge %0d, between the last beat of the old layer and the new weights", cycle));
    end
    wait_traffic_done(10000);
    $display("layer change: last beat of %s at edge %0d, its last word at %0d, weights of %s from %0d to %0d",
             case_name[first], last_beat_edge, word_last_edge_case[first], case_name[second],
             wgt_first_edge_case[second], wgt_done_edge_case[second]);
  endtask

  // Ready outputs seen while the core must keep its ports closed
  bit closed_watch = 1'b0;
  integer closed_act_edges = 0;
  integer closed_wgt_edges = 0;
  integer closed_first_edge = -1;
  integer closed_from_edge = 0;

  always @(clk_test) begin
    if (closed_watch && reset_acted && !core_in_reset && (sampled_act_ready || sampled_wgt_ready)) begin
      if (closed_first_edge < 0)
        closed_first_edge = cycle;
      if (sampled_act_ready)
        closed_act_edges = closed_act_edges + 1;
      if (sampled_wgt_ready)
        closed_wgt_edges = closed_wgt_edges + 1;
    end
  end

  // Count ready outputs from now on
  task automatic watch_closed_ports();
    closed_act_edges = 0;
    closed_wgt_edges = 0;
    closed_first_edge = -1;
    closed_from_edge = cycle;
    closed_watch = 1'b1;
  endtask

  // Report ready outputs seen since the watch began
  task automatic check_closed_ports(input string what);
    closed_watch = 1'b0;
    if (closed_first_edge >= 0)
      report_error($sformatf("%s: act_ready was 1 at %0d and wgt_ready at %0d edges from edge %0d to %0d, first at edge %0d, expected 0 until an apply",
                             what, closed_act_edges, closed_wgt_edges, closed_from_edge, cycle, closed_first_edge));
  endtask

  // Wait for a layer's weights
  task automatic wait_weights(input integer id, input string what);
    integer start;
    start = cycle;
    while (wgt_done_edge_case[id] < 0) begin
      @(clk_test);
      if (cycle - start > 7 * case_channels[id] + 2000)
        abort($sformatf("%s: %0d of %0d weight beats of %s taken after %0d cycles",
                        what, wgt_taken_case[id], 7 * case_channels[id], case_name[id], cycle - start));
    end
  endtask

  // Check that the layer opens with no more records wanted
  task automatic wait_layer_open(input integer id, input string what);
    integer start;
    wait_cycles(8);
    start = cycle;
    while (!sampled_act_ready && cycle - start < 256) begin
      if (sampled_wgt_ready) begin
        report_error($sformatf("%s: wgt_ready is 1 at edge %0d, after the %0d records of %s were taken at edge %0d",
                               what, cycle, case_channels[id], case_name[id], wgt_done_edge_case[id]));
        break;
      end
      @(clk_test);
    end
    if (!sampled_act_ready)
      report_error($sformatf("%s: act_ready still 0 at edge %0d, %0d cycles after the weights of %s", what, cycle,
                             cycle - wgt_done_edge_case[id], case_name[id]));
  endtask

  // Power-up with the core released before the configuration reset takes hold
  task automatic test_power_up();
    integer layer;
    integer core_edges;
    integer cfg_edges;
    cycle_limit = 10000;
    layer = load_case("corner");
    out_mode = OUT_ALWAYS;
    ring_background = 1'b0;
    core_edges = draw_range(RANDOM_TEST, 3, 6);
    cfg_edges = draw_range(RANDOM_TEST, 3, 5);
    watch_closed_ports();

    // Release each reset after edges of its own clock
    fork
      begin
        while (cycle < core_edges)
          @(clk_test);
        rst_n = 1'b1;
        core_release_edge = cycle + 1;
      end
      begin
        while (cfg_cycle < cfg_edges)
          @(cfg_test);
        cfg_rst_n = 1'b1;
      end
    join
    $display("cycle %0d: rst_n released after clk edge %0d, cfg_rst_n after cfg_clk edge %0d", cycle, core_edges, cfg_edges);

    // Idle with no frame for this block
    while (cycle < 300)
      @(clk_test);
    ring_background = 1'b1;
    expect_register(REG_STATUS, 16'h0000, "power-up, before any apply");
    expect_register(REG_APPLIED, 16'h0000, "power-up, before any apply");
    write_register(REG_CHANNELS, 16'(case_channels[layer]), RING_DONE, "power-up");
    write_register(REG_SHIFT, 16'(case_shift[layer]), RING_DONE, "power-up");
    check_closed_ports("power-up");
    $display("cycle %0d: ports checked closed from edge %0d", cycle, closed_from_edge);

    // First apply, its weights and one run
    request_apply(layer, "power-up");
    wait_not_busy("first apply after power-up");
    wait_applied(case_channels[layer], "first apply after power-up");
    load_weights(layer);
    wait_weights(layer, "first apply after power-up");
    wait_layer_open(layer, "first apply after power-up");
    queue_run(layer, 0, 1'b1);
    wait_traffic_done(6000);
    expect_register(REG_APPLIED, 16'(case_channels[layer]), "after the first run");
  endtask

  // Timing of the core reset against an accepted APPLY
  localparam integer MEET_FRAMES = 14;
  localparam integer MEET_OFFSETS = 13;
  localparam integer MEET_FIRST_OFFSET = 4000;
  localparam integer MEET_OFFSET_STEP = 250;
  localparam integer MEET_PHASES = 4;
  localparam integer MEET_WRITE_LAST = 8;

  // An accepted APPLY holds BUSY for at least three frames, because its acknowledge
  // crosses two synchronizer stages on cfg_clk before the request can fall. When
  // the core captures a request still raised at its release, the acknowledge falls
  // only after that, so BUSY holds until the second cfg_clk edge after the release.
  localparam integer HANDSHAKE_FRAMES = 3;

  integer meet_count = 0;
  integer meet_applied = 0;
  integer meet_dropped = 0;
  integer meet_failed = 0;

  // Wait for a cfg_test after which run_script opens at an edge in a phase window of clk
  task automatic wait_script_phase(input integer target, input integer window, output integer apply_edge, output integer phase);
    integer edge_time;
    bit found;
    found = 1'b0;
    while (!found) begin
      @(cfg_test);
      apply_edge = cfg_cycle + 2;
      edge_time = CFG_FIRST_EDGE + (apply_edge - 1) * CFG_PERIOD;
      phase = edge_time % clk_period;
      found = (phase - target + clk_period) % clk_period < window;
    end
  endtask

  // APPLY at cfg edge A, rst_n falling a set time later, and a frame at each edge after A
  task automatic apply_meets_reset(input integer id, input integer offset, input integer target,
                                   input integer position, input [7:0] address, input [15:0] data);
    integer apply_edge;
    integer phase;
    integer fall_edge;
    integer leave_time;
    integer seen_time;
    integer accepted_at;
    integer accepted_count;
    integer fall_at;
    integer loads;
    integer errors_before;
    bit in_handshake;
    bit busy;
    bit frame_write;
    bit busy_seen [0:MEET_FRAMES];
    logic [2:0] status;
    logic [15:0] value;
    logic [15:0] applied;
    string what;
    string profile;
    string violation;
    string outcome;

    if (position == 0)
      what = "reads only";
    else if (address == REG_APPLY)
      what = $sformatf("APPLY at A+%0d", position);
    else
      what = $sformatf("CHANNELS at A+%0d", position);
    meet_count = meet_count + 1;
    errors_before = error_count;

    // Restore a legal CHANNELS, which a write in place of a read may have changed
    write_register(REG_CHANNELS, 16'(case_channels[id]), RING_DONE, "before the apply");

    // APPLY at A, then a STATUS read or the write under test at each later edge
    script_clear();
    script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, REG_APPLY, 16'h0001));
    for (int i = 1; i <= MEET_FRAMES; i++)
      if (i == position)
        script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b1, RING_NOT_EXECUTED, address, data));
      else
        script_add(1'b1, 1'b1, ring_frame(4'd0, 1'b0, RING_NOT_EXECUTED, REG_STATUS, READ_MARKER));
    apply_sent_case[id] = 1'b1;
    wait_script_phase(target, clk_period / MEET_PHASES, apply_edge, phase);

    // Hold rst_n low for three clk periods from the set time after edge A. It
    // falls and rises on odd picoseconds, so it is sampled low at exactly three edges.
    fork
      begin
        while (cfg_cycle < apply_edge)
          @(cfg_test);
        #(offset - CFG_TEST_OFFSET);
        rst_n = 1'b0;
        fall_edge = cycle + 1;
        #(3 * clk_period);
        rst_n = 1'b1;
        core_release_edge = cycle + 1;
        flush_core_traffic();
        apply_sent_case[id] = 1'b1;
        watch_closed_ports();
      end
      run_script();
    join
    if (script_first_edge != apply_edge)
      abort($sformatf("the script opened at cfg edge %0d, expected %0d", script_first_edge, apply_edge));
    leave_time = (core_release_edge + 2) * clk_period;
    seen_time = CFG_FIRST_EDGE + ((leave_time - CFG_FIRST_EDGE) / CFG_PERIOD + 2) * CFG_PERIOD;

    // Follow BUSY through the frames after A
    expect_script(0, RING_DONE, 16'h0001, {"APPLY at edge A, ", what});
    profile = "";
    violation = "";
    in_handshake = 1'b1;
    accepted_at = 0;
    accepted_count = 1;
    fall_at = -1;
    for (int i = 1; i <= MEET_FRAMES; i++) begin
      frame_write = script_frame[i][27];
      status = script_result[i][26:24];
      busy = 1'b0;
      if (!frame_write) begin
        if (status != RING_DONE && violation == "")
          violation = $sformatf("the STATUS read at A+%0d returned status %0d", i, status);
        busy = script_result[i][STATUS_BUSY];
        profile = {profile, busy ? "1" : "0"};
      end else begin
        if (status != RING_BUSY && status != RING_DONE && violation == "")
          violation = $sformatf("the write at A+%0d returned status %0d", i, status);
        busy = status == RING_BUSY;
        profile = {profile, busy ? "r" : "w"};
      end
      busy_seen[i] = busy;
      if (!busy && i <= accepted_at + HANDSHAKE_FRAMES) begin
        if (violation == "")
          violation = $sformatf("BUSY is 0 at A+%0d, only %0d frames after the APPLY accepted at A+%0d", i, i - accepted_at, accepted_at);
      end else if (!busy && in_handshake) begin
        in_handshake = 1'b0;
        fall_at = i;
      end else if (busy && !in_handshake) begin
        if (violation == "")
          violation = $sformatf("BUSY is 1 at A+%0d after it fell at A+%0d, with no APPLY accepted between", i, fall_at);
      end
      if (frame_write && status == RING_DONE && script_frame[i][23:16] == REG_APPLY) begin
        in_handshake = 1'b1;
        accepted_at = i;
        accepted_count = accepted_count + 1;
      end
    end
    if (violation != "")
      report_error($sformatf("%s, offset %0d ps, phase %0d ps: %s (frames from A+1: %s, r refused, w written)",
                             what, offset, phase, violation, profile));

    // Let the handshake end, then read the outcome
    if (in_handshake)
      wait_not_busy({"handshake after the core reset, ", what});
    wait_cycles(64);
    read_register(REG_STATUS, value);
    read_register(REG_APPLIED, applied);

    if (applied == case_channels[id]) begin
      // The request was captured again, so BUSY held past the core's release
      meet_applied = meet_applied + 1;
      outcome = "applied again";
      if (value != 16'h0002)
        report_error($sformatf("%s: STATUS reads %h with APPLIED %0d after the core reset, expected 0002", what, value, applied));
      if (!sampled_wgt_ready || sampled_act_ready || closed_act_edges != 0)
        report_error($sformatf("%s: APPLIED reads %0d after the core reset, but wgt_ready is %b, act_ready %b, and act_ready was 1 at %0d edges",
                               what, applied, sampled_wgt_ready, sampled_act_ready, closed_act_edges));
      if (accepted_count == 1)
        for (int i = 1; i <= MEET_FRAMES; i++)
          if (CFG_FIRST_EDGE + (apply_edge + i - 1) * CFG_PERIOD <= seen_time && !busy_seen[i]) begin
            report_error($sformatf("%s, offset %0d ps: the core applied the request again after leaving reset at clk edge %0d, but BUSY was 0 at A+%0d, before the second cfg_clk edge after that (frames from A+1: %s)",
                                   what, offset, core_release_edge + 2, i, profile));
            break;
          end
      closed_watch = 1'b0;

      // Take the weights once for each apply still to be applied
      loads = 0;
      while (sampled_wgt_ready && loads < accepted_count) begin
        load_weights(id);
        wait_weights(id, {"weights after the core reset, ", what});
        loads = loads + 1;
        wait_cycles(64);
      end
    end else if (applied == 0) begin
      // The request was dropped, so the ports stay closed until a fresh APPLY
      meet_dropped = meet_dropped + 1;
      outcome = "left unconfigured";
      if (value != 16'h0000)
        report_error($sformatf("%s: STATUS reads %h with APPLIED 0 after the core reset, expected 0000", what, value));
      check_closed_ports({"unconfigured after the core reset, ", what});
      apply_case(id);
      wait_applied(case_channels[id], {"fresh apply, ", what});
      load_weights(id);
      wait_weights(id, {"fresh apply, ", what});
    end else begin
      // Recover from an unexpected state with a core reset and a fresh APPLY
      outcome = $sformatf("APPLIED %0d", applied);
      report_error($sformatf("%s, offset %0d ps: APPLIED reads %0d after the core reset, expected %0d or 0",
                             what, offset, applied, case_channels[id]));
      closed_watch = 1'b0;
      core_reset_begin();
      wait_cycles(4);
      core_reset_end();
      wait_cycles(16);
      apply_case(id);
      wait_applied(case_channels[id], {"fresh apply after recovery, ", what});
      load_weights(id);
      wait_weights(id, {"fresh apply after recovery, ", what});
    end
    wait_layer_open(id, {"layer after the core reset, ", what});

    // Run every fourth layer, and every layer after a rarer outcome
    if (meet_count % 4 == 0 || outcome != "applied again" || accepted_count > 1) begin
      queue_run(id, meet_count % case_runs[id], 1'b1);
      wait_traffic_done(6000);
    end
    if (error_count != errors_before) begin
      meet_failed = meet_failed + 1;
      outcome = {outcome, ", FAILED"};
    end
    $display("cycle %0d: %s, APPLY at cfg edge %0d (phase %0d ps), rst_n low %0d ps later at clk edges %0d to %0d: frames from A+1 %s, %s",
             cycle, what, apply_edge, phase, offset, fall_edge, fall_edge + 2, profile, outcome);
  endtask

  // Accepted APPLY met by a core reset, over offsets and phases, reads and writes
  task automatic test_apply_reset();
    integer layer;
    cycle_limit = 600000;
    layer = load_case("c96_random");
    out_mode = OUT_ALWAYS;
    pass_valid_percent = 70;
    load_weights(layer);
    bring_up();
    apply_case(layer);
    wait_applied(case_channels[layer], "first apply");
    wait_weights(layer, "first apply");
    queue_run(layer, 0, 1'b1);
    wait_traffic_done(6000);

    // Reads only, at every offset in each quarter of the clk period
    for (int p = 0; p < MEET_PHASES; p++)
      for (int k = 0; k < MEET_OFFSETS; k++)
        apply_meets_reset(layer, MEET_FIRST_OFFSET + k * MEET_OFFSET_STEP, p * clk_period / MEET_PHASES, 0, REG_STATUS, 16'd0);

    // Later resets, which may also leave the core unconfigured
    for (int p = 0; p < MEET_PHASES; p += 2)
      for (int offset = 8000; offset <= 13000; offset += 1000)
        apply_meets_reset(layer, offset, p * clk_period / MEET_PHASES, 0, REG_STATUS, 16'd0);

    // A write in place of one read
    for (int position = 1; position <= MEET_WRITE_LAST; position++) begin
      apply_meets_reset(layer, 4500, 0, position, REG_APPLY, 16'h0001);
      apply_meets_reset(layer, 5500, clk_period / 2, position, REG_CHANNELS, 16'd192);
    end
    $display("cycle %0d: %0d applies met by a core reset, %0d applied again, %0d left unconfigured, %0d failed",
             cycle, meet_count, meet_applied, meet_dropped, meet_failed);
  endtask
