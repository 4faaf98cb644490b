// Stream agents and scoreboard

  // Queued beats and expected words
  typedef struct packed {
    int index;
    int case_id;
  } beat_t;

  typedef struct packed {
    int index;
    int case_id;
    int run;
    int channel;
    bit first_of_layer;
  } word_t;

  beat_t act_queue [$];
  beat_t wgt_queue [$];
  word_t expect_queue [$];

  // Stream settings
  localparam integer OUT_ALWAYS = 0;
  localparam integer OUT_HOLD = 1;
  localparam integer OUT_RANDOM = 2;
  localparam integer OUT_STALLS = 3;
  integer act_gap_percent = 0;
  integer wgt_gap_percent = 0;
  integer pass_valid_percent = 100;
  integer out_mode = OUT_HOLD;
  integer out_ready_percent = 100;
  integer stall_min = 300;
  integer stall_max = 3000;
  integer open_min = 100;
  integer open_max = 600;
  integer stall_left = 0;
  integer open_left = 0;

  // Handshakes at the coming edge
  bit act_fire = 1'b0;
  bit wgt_fire = 1'b0;
  bit out_fire = 1'b0;
  bit sampled_act_valid = 1'b0;
  bit sampled_act_ready = 1'b0;
  bit sampled_wgt_valid = 1'b0;
  bit sampled_wgt_ready = 1'b0;
  bit sampled_out_valid = 1'b0;

  // Core reset window
  logic [3:0] rst_history = 4'b1111;
  bit core_in_reset = 1'b0;
  bit reset_acted = 1'b0;
  integer core_release_edge = 0;

  // Transfer counts and edges
  integer act_taken = 0;
  integer wgt_taken = 0;
  integer act_taken_case [0:CASE_LIMIT-1];
  integer act_last_edge_case [0:CASE_LIMIT-1];
  integer act_first_edge_case [0:CASE_LIMIT-1];
  integer act_streak_case [0:CASE_LIMIT-1];
  integer wgt_taken_case [0:CASE_LIMIT-1];
  bit apply_sent_case [0:CASE_LIMIT-1];
  integer wgt_first_edge_case [0:CASE_LIMIT-1];
  integer wgt_done_edge_case [0:CASE_LIMIT-1];
  integer word_last_edge_case [0:CASE_LIMIT-1];
  integer interval_max_case [0:CASE_LIMIT-1];
  integer interval_count_case [0:CASE_LIMIT-1];
  integer words_checked = 0;
  integer words_dropped = 0;
  integer runs_completed = 0;
  integer last_completion_edge = 0;

  // Held output word
  bit out_waiting = 1'b0;
  logic [127:0] out_waiting_data = '0;
  logic out_waiting_last = 1'b0;

  // Backpressure seen
  integer out_stall_length = 0;
  integer out_stall_longest = 0;
  integer act_blocked_length = 0;
  integer act_blocked_longest = 0;

  // Pass-through beats of the last 16 edges
  logic [511:0] pass_history_data [0:15];
  bit pass_history_valid [0:15];
  integer pass_first_tag = -1;
  integer pass_latency_min = 1000;
  integer pass_latency_max = -1;
  integer pass_beats = 0;

  initial begin
    for (int i = 0; i < CASE_LIMIT; i++) begin
      act_taken_case[i] = 0;
      act_last_edge_case[i] = -1;
      act_first_edge_case[i] = -1;
      act_streak_case[i] = 0;
      wgt_taken_case[i] = 0;
      apply_sent_case[i] = 1'b0;
      wgt_first_edge_case[i] = -1;
      wgt_done_edge_case[i] = -1;
      word_last_edge_case[i] = -1;
      interval_max_case[i] = 0;
      interval_count_case[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      pass_history_data[i] = '0;
      pass_history_valid[i] = 1'b0;
    end
  end

  // Take an activation beat off the queue
  function automatic void take_act(input integer edge_number);
    beat_t beat;
    if (act_queue.size() == 0) begin
      report_error("an activation beat was taken, but the bench offered none");
      return;
    end
    beat = act_queue.pop_front();
    if (wgt_taken_case[beat.case_id] != 7 * case_channels[beat.case_id])
      report_error($sformatf("an activation beat of %s was taken at edge %0d after only %0d of its %0d weight beats",
                             case_name[beat.case_id], edge_number, wgt_taken_case[beat.case_id], 7 * case_channels[beat.case_id]));

    // Count the beats taken at consecutive edges from the case's first
    if (act_taken_case[beat.case_id] == 0)
      act_first_edge_case[beat.case_id] = edge_number;
    if (edge_number == act_first_edge_case[beat.case_id] + act_taken_case[beat.case_id])
      act_streak_case[beat.case_id] = act_taken_case[beat.case_id] + 1;

    act_taken = act_taken + 1;
    act_taken_case[beat.case_id] = act_taken_case[beat.case_id] + 1;
    act_last_edge_case[beat.case_id] = edge_number;
  endfunction

  // Take a weight beat off the queue
  function automatic void take_wgt(input integer edge_number);
    beat_t beat;
    integer id;
    if (wgt_queue.size() == 0) begin
      report_error("a weight beat was taken, but the bench offered none");
      return;
    end
    beat = wgt_queue.pop_front();
    id = beat.case_id;

    // Check the apply and that the layer before has left the output stream
    if (wgt_taken_case[id] == 0) begin
      if (!apply_sent_case[id])
        report_error($sformatf("the first weight beat of %s was taken at edge %0d before its apply was written",
                               case_name[id], edge_number));
      wgt_first_edge_case[id] = edge_number;
      foreach (expect_queue[i])
        if (expect_queue[i].case_id != id) begin
          report_error($sformatf("the first weight beat of %s was taken at edge %0d while run %0d of %s was still in flight",
                                 case_name[id], edge_number, expect_queue[i].run, case_name[expect_queue[i].case_id]));
          break;
        end
    end

    wgt_taken = wgt_taken + 1;
    wgt_taken_case[id] = wgt_taken_case[id] + 1;
    if (wgt_taken_case[id] == 7 * case_channels[id]) begin
      wgt_done_edge_case[id] = edge_number;
      $display("cycle %0d: weights of %s loaded, %0d beats", edge_number, case_name[id], wgt_taken_case[id]);
    end
  endfunction

  // Check an output word against the model
  function automatic void check_output(input integer edge_number);
    word_t word;
    logic [127:0] expected;
    integer channels;
    integer pixel;
    integer interval;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("unexpected output word %h (out_last %b) at edge %0d", out_data, out_last, edge_number));
      return;
    end
    word = expect_queue.pop_front();
    channels = case_channels[word.case_id];
    expected = out_mem[word.index];
    words_checked = words_checked + 1;

    if (out_data != expected) begin
      pixel = 0;
      while (pixel < 15 && out_data[8*pixel +: 8] == expected[8*pixel +: 8])
        pixel = pixel + 1;
      report_error($sformatf("mismatch at edge %0d: %s run %0d channel %0d pixel %0d expected %0d, got %0d (word expected %h, got %h)",
                             edge_number, case_name[word.case_id], word.run, word.channel, pixel,
                             $signed(expected[8*pixel +: 8]), $signed(out_data[8*pixel +: 8]), expected, out_data));
    end
    if (out_last != (word.channel == channels - 1))
      report_error($sformatf("out_last is %b on channel %0d of %0d (%s run %0d)",
                             out_last, word.channel, channels, case_name[word.case_id], word.run));

    // Close the run on its last channel
    if (word.channel == channels - 1) begin
      if (!word.first_of_layer) begin
        interval = edge_number - last_completion_edge;
        if (interval > interval_max_case[word.case_id])
          interval_max_case[word.case_id] = interval;
        interval_count_case[word.case_id] = interval_count_case[word.case_id] + 1;
      end
      last_completion_edge = edge_number;
      word_last_edge_case[word.case_id] = edge_number;
      runs_completed = runs_completed + 1;
      $display("cycle %0d: run %0d of %s complete, %0d words checked, %0d errors",
               edge_number, word.run, case_name[word.case_id], words_checked, error_count);
    end
  endfunction

  // Check the pass-through output against the beats sent two edges before
  function automatic void check_pass(input integer edge_number);
    integer slot;
    integer tag;
    integer latency;
    if (pass_first_tag < 0 || edge_number < pass_first_tag + 2)
      return;
    slot = (edge_number - 2) % 16;
    if (pt_out_valid == pass_history_valid[slot] && pt_out_data == pass_history_data[slot]) begin
      latency = 2;
    end else begin
      tag = integer'(pt_out_data[31:0]);
      latency = edge_number - tag;
      slot = tag % 16;
      if (pt_out_data[63:32] != ~pt_out_data[31:0] || tag < pass_first_tag || latency < 0 || latency > 15
          || pt_out_data != pass_history_data[slot] || pt_out_valid != pass_history_valid[slot]) begin
        report_error($sformatf("pass-through output before edge %0d matches no beat of the last 15 cycles", edge_number));
        return;
      end
      report_error($sformatf("pass-through beat sampled at edge %0d reached pt_out after %0d cycles", tag, latency));
    end
    if (pass_history_valid[slot]) begin
      pass_beats = pass_beats + 1;
      if (latency < pass_latency_min)
        pass_latency_min = latency;
      if (latency > pass_latency_max)
        pass_latency_max = latency;
    end
  endfunction

  // Core-domain monitor, just before each clk edge
  always @(clk_sample) begin
    integer sample_edge;
    sample_edge = cycle + 1;
    rst_history = {rst_history[2:0], rst_n};
    core_in_reset = !rst_history[2] || !rst_history[3];
    act_fire = act_valid && act_ready;
    wgt_fire = wgt_valid && wgt_ready;
    out_fire = out_valid && out_ready;
    sampled_act_valid = act_valid;
    sampled_act_ready = act_ready;
    sampled_wgt_valid = wgt_valid;
    sampled_wgt_ready = wgt_ready;
    sampled_out_valid = out_valid;

    // Check the ports of a core in reset
    if (core_in_reset) begin
      reset_acted = 1'b1;
      if (act_ready || wgt_ready || out_valid)
        report_error($sformatf("edge %0d lies inside a core reset, but act_ready %b, wgt_ready %b, out_valid %b",
                               sample_edge, act_ready, wgt_ready, out_valid));
      if (act_fire || wgt_fire || out_fire)
        report_error($sformatf("a handshake completes at edge %0d inside a core reset", sample_edge));
    end

    // Check that an offered word is held until taken
    if (out_waiting && !core_in_reset && (!out_valid || out_data != out_waiting_data || out_last != out_waiting_last))
      report_error($sformatf("the output word offered at edge %0d changed before it was taken", sample_edge - 1));
    out_waiting = reset_acted && out_valid && !out_ready;
    out_waiting_data = out_data;
    out_waiting_last = out_last;

    // Measure backpressure
    out_stall_length = (out_valid && !out_ready) ? out_stall_length + 1 : 0;
    if (out_stall_length > out_stall_longest)
      out_stall_longest = out_stall_length;
    act_blocked_length = (act_valid && !act_ready && reset_acted && !core_in_reset) ? act_blocked_length + 1 : 0;
    if (act_blocked_length > act_blocked_longest)
      act_blocked_longest = act_blocked_length;

    // Judge the output from the first reset on, because a netlist starts from a random state
    if (out_fire && reset_acted)
      check_output(sample_edge);
    if (wgt_fire)
      take_wgt(sample_edge);
    if (act_fire)
      take_act(sample_edge);
    check_pass(sample_edge);
  end

  // Drive the output ready
  function automatic void drive_out_ready();
    case (out_mode)
      OUT_ALWAYS: out_ready = 1'b1;
      OUT_HOLD: out_ready = 1'b0;
      OUT_RANDOM: out_ready = chance(RANDOM_OUT, out_ready_percent);
      default: begin
        if (open_left == 0 && stall_left == 0) begin
          open_left = draw_range(RANDOM_OUT, open_min, open_max);
          stall_left = draw_range(RANDOM_OUT, stall_min, stall_max);
        end
        if (open_left > 0) begin
          open_left = open_left - 1;
          out_ready = chance(RANDOM_OUT, out_ready_percent);
        end else begin
          stall_left = stall_left - 1;
          out_ready = 1'b0;
        end
      end
    endcase
  endfunction

  // Drive one tagged pass-through beat
  function automatic void drive_pass();
    integer tag;
    tag = cycle + 1;
    pt_in_valid = chance(RANDOM_PASS, pass_valid_percent);
    for (int k = 2; k < 16; k++)
      pt_in_data[32*k +: 32] = draw(RANDOM_PASS);
    pt_in_data[31:0] = tag;
    pt_in_data[63:32] = ~tag;
    pass_history_valid[tag % 16] = pt_in_valid;
    pass_history_data[tag % 16] = pt_in_data;
    if (pass_first_tag < 0)
      pass_first_tag = tag;
  endfunction

  // Core-domain drivers, a quarter period after each clk edge
  always @(clk_drive) begin
    // Activation stream, silent until the first reset has acted
    if (act_fire)
      act_valid = 1'b0;
    if (!act_valid) begin
      for (int k = 0; k < 16; k++)
        act_data[32*k +: 32] = draw(RANDOM_ACT);
      if (reset_acted && act_queue.size() > 0 && !chance(RANDOM_ACT, act_gap_percent)) begin
        act_valid = 1'b1;
        act_data = act_mem[act_queue[0].index];
      end
    end

    // Weight stream
    if (wgt_fire)
      wgt_valid = 1'b0;
    if (!wgt_valid) begin
      wgt_data = {draw(RANDOM_WGT), draw(RANDOM_WGT)};
      if (reset_acted && wgt_queue.size() > 0 && !chance(RANDOM_WGT, wgt_gap_percent)) begin
        wgt_valid = 1'b1;
        wgt_data = wgt_mem[wgt_queue[0].index];
      end
    end

    drive_out_ready();
    drive_pass();
  end

  // Bring both domains out of reset; beats queued before are offered from the third edge
  task automatic bring_up();
    wait_cycles(16);
    @(cfg_test);
    cfg_rst_n = 1'b1;
    @(clk_test);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    wait_cycles(8);
    wait_cfg_cycles(2);
    $display("cycle %0d: both resets released", cycle);
  endtask

  // Drop everything queued and in flight in the core
  task automatic flush_core_traffic();
    words_dropped = words_dropped + expect_queue.size();
    act_queue.delete();
    wgt_queue.delete();
    expect_queue.delete();
    act_valid = 1'b0;
    wgt_valid = 1'b0;
    for (int i = 0; i < CASE_LIMIT; i++) begin
      wgt_taken_case[i] = 0;
      apply_sent_case[i] = 1'b0;
    end
  endtask

  // Assert the core reset; the core may still take beats at edges F and F + 1
  task automatic core_reset_begin();
    integer first_edge;
    @(clk_test);
    rst_n = 1'b0;
    first_edge = cycle + 1;
    while (cycle < first_edge + 1)
      @(clk_test);
    $display("cycle %0d: core reset from edge %0d, %0d expected words dropped", cycle, first_edge, expect_queue.size());
    flush_core_traffic();
  endtask

  // Hold the core reset for two edges, the shortest reset that the interface allows
  task automatic core_reset_pulse();
    integer first_edge;
    @(clk_test);
    rst_n = 1'b0;
    first_edge = cycle + 1;
    wait_cycles(2);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    @(clk_test);
    $display("cycle %0d: core reset sampled at edges %0d and %0d, %0d expected words dropped",
             cycle, first_edge, first_edge + 1, expect_queue.size());
    flush_core_traffic();
  endtask

  task automatic core_reset_end();
    @(clk_test);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    $display("cycle %0d: core reset released, sampled at edge %0d", cycle, core_release_edge);
  endtask

  // Offer a layer's weight records
  task automatic load_weights(input integer id);
    beat_t beat;
    wgt_taken_case[id] = 0;
    wgt_first_edge_case[id] = -1;
    wgt_done_edge_case[id] = -1;
    for (int i = 0; i < 7 * case_channels[id]; i++) begin
      beat.index = case_wgt_base[id] + i;
      beat.case_id = id;
      wgt_queue.push_back(beat);
    end
  endtask

  // Offer one run's activation beats and expect its words
  task automatic queue_run(input integer id, input integer run, input bit first_of_layer);
    beat_t beat;
    word_t word;
    for (int i = 0; i < case_beats[id]; i++) begin
      beat.index = case_act_base[id] + run * case_beats[id] + i;
      beat.case_id = id;
      act_queue.push_back(beat);
    end
    for (int c = 0; c < case_channels[id]; c++) begin
      word.index = case_out_base[id] + run * case_channels[id] + c;
      word.case_id = id;
      word.run = run;
      word.channel = c;
      word.first_of_layer = first_of_layer;
      expect_queue.push_back(word);
    end
  endtask

  // Wait until every queued beat is taken and every expected word has arrived
  task automatic wait_traffic_done(input integer limit);
    integer start;
    start = cycle;
    while (act_queue.size() != 0 || act_valid || wgt_queue.size() != 0 || wgt_valid || expect_queue.size() != 0) begin
      @(clk_test);
      if (cycle - start > limit)
        abort($sformatf("timed out after %0d cycles with %0d activation beats, %0d weight beats and %0d words outstanding",
                        limit, act_queue.size(), wgt_queue.size(), expect_queue.size()));
    end
  endtask

  // Wait until a number of a case's activation beats are taken
  task automatic wait_act_taken(input integer id, input integer count, input integer limit);
    integer start;
    start = cycle;
    while (act_taken_case[id] < count) begin
      @(clk_test);
      if (cycle - start > limit)
        abort($sformatf("timed out after %0d cycles with %0d of %0d activation beats of %s taken",
                        limit, act_taken_case[id], count, case_name[id]));
    end
  endtask
