// Top reset X-check bench

`timescale 1ps/1fs

module dwln_xcheck_tb;

    localparam real CORE_HALF = 468.75;
    localparam real CFG_HALF = 2500.0;
    localparam integer CHANNELS = 96;
    localparam integer RESET_CFG_CYCLES = 8;
    localparam integer IDLE_CYCLES = 400;
    localparam integer TAIL_CYCLES = 300;
    localparam integer MESSAGE_LIMIT = 20;
    localparam integer STALL_CYCLES = 10000;

    // Clocks, with the configuration clock offset so that no edges meet
    reg clk = 1'b0;
    reg cfg_clk = 1'b0;

    always #(CORE_HALF) clk = ~clk;

    initial begin
        #1300.0;
        forever #(CFG_HALF) cfg_clk = ~cfg_clk;
    end

    // Inputs, all known from time zero
    reg          rst_n = 1'b0;
    reg          cfg_rst_n = 1'b0;
    reg          act_valid = 1'b0;
    reg  [511:0] act_data = 512'd0;
    reg          wgt_valid = 1'b0;
    reg  [63:0]  wgt_data = 64'd0;
    reg          out_ready = 1'b1;
    reg          pt_in_valid = 1'b0;
    reg  [511:0] pt_in_data = 512'd0;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = 32'd0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;

    wire         act_ready;
    wire         wgt_ready;
    wire         out_valid;
    wire [127:0] out_data;
    wire         out_last;
    wire         pt_out_valid;
    wire [511:0] pt_out_data;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire [7:0]   scan_out;

    dwln_top u_top (
        .clk            (clk),
        .rst_n          (rst_n),
        .act_valid      (act_valid),
        .act_ready      (act_ready),
        .act_data       (act_data),
        .wgt_valid      (wgt_valid),
        .wgt_ready      (wgt_ready),
        .wgt_data       (wgt_data),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_last       (out_last),
        .pt_in_valid    (pt_in_valid),
        .pt_in_data     (pt_in_data),
        .pt_out_valid   (pt_out_valid),
        .pt_out_data    (pt_out_data),
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Error count and report
    integer errors = 0;
    integer core_cycle = 0;
    integer cfg_cycle = 0;

    task report_unknown(input [8*24-1:0] name, input [8*8-1:0] domain, input integer cycle);
        begin
            if (errors < MESSAGE_LIMIT)
                $display("xcheck: ERROR %0s unknown in %0s cycle %0d (%0.3f ns)", name, domain, cycle, $realtime / 1000.0);
            errors = errors + 1;
        end
    endtask

    task fail(input [8*64-1:0] reason);
        begin
            $display("xcheck: ERROR %0s", reason);
            errors = errors + 1;
        end
    endtask

    // Check levels: 0 none, 1 the ports that are closed in reset, 2 every control output
    integer core_checks = 0;

    // Sample the core outputs a quarter period after each edge
    always @(posedge clk) begin
        core_cycle = core_cycle + 1;
        #(CORE_HALF / 2.0);
        if (core_checks >= 1) begin
            if ((^act_ready) === 1'bx) report_unknown("act_ready", "clk", core_cycle);
            if ((^wgt_ready) === 1'bx) report_unknown("wgt_ready", "clk", core_cycle);
            if ((^out_valid) === 1'bx) report_unknown("out_valid", "clk", core_cycle);
        end
        if (core_checks >= 2) begin
            if ((^out_last) === 1'bx) report_unknown("out_last", "clk", core_cycle);
            if (out_valid === 1'b1 && (^out_data) === 1'bx) report_unknown("out_data", "clk", core_cycle);
        end

        // The pass-through stages and scan ports need no reset
        if (core_cycle > 2) begin
            if ((^pt_out_valid) === 1'bx) report_unknown("pt_out_valid", "clk", core_cycle);
            if ((^pt_out_data) === 1'bx) report_unknown("pt_out_data", "clk", core_cycle);
        end
        if ((^scan_out) === 1'bx) report_unknown("scan_out", "clk", core_cycle);
    end

    // Check the ports of every tile inside the top as well
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile_check
            localparam [8*7-1:0] TILE = {"tile ", 8'(48 + t), " "};

            always @(posedge clk) begin
                #(CORE_HALF / 2.0);
                if (core_checks >= 2) begin
                    if ((^u_top.g_tile[t].u_tile.feed_ready) === 1'bx) report_unknown({TILE, "feed_ready"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.param_req) === 1'bx) report_unknown({TILE, "param_req"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.stage_ce) === 1'bx) report_unknown({TILE, "stage_ce"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.stage_we) === 1'bx) report_unknown({TILE, "stage_we"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.psum_valid) === 1'bx) report_unknown({TILE, "psum_valid"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.norm_valid) === 1'bx) report_unknown({TILE, "norm_valid"}, "clk", core_cycle);
                    if ((^u_top.g_tile[t].u_tile.scan_out) === 1'bx) report_unknown({TILE, "scan_out"}, "clk", core_cycle);
                    if (u_top.g_tile[t].u_tile.stage_ce === 1'b1 && (^u_top.g_tile[t].u_tile.stage_addr) === 1'bx)
                        report_unknown({TILE, "stage_addr"}, "clk", core_cycle);
                    if (u_top.g_tile[t].u_tile.psum_valid === 1'b1 && (^{u_top.g_tile[t].u_tile.psum_pixel, u_top.g_tile[t].u_tile.psum_sum, u_top.g_tile[t].u_tile.psum_sq}) === 1'bx)
                        report_unknown({TILE, "psum data"}, "clk", core_cycle);
                    if (u_top.g_tile[t].u_tile.norm_valid === 1'b1 && (^u_top.g_tile[t].u_tile.norm_data) === 1'bx)
                        report_unknown({TILE, "norm_data"}, "clk", core_cycle);
                end
            end
        end
    endgenerate

    // The ring's forwarding register has no reset and follows its input one cycle later
    always @(posedge cfg_clk) begin
        cfg_cycle = cfg_cycle + 1;
        #(CFG_HALF / 2.0);
        if (cfg_cycle > 1) begin
            if ((^ring_out_valid) === 1'bx) report_unknown("ring_out_valid", "cfg_clk", cfg_cycle);
            if (ring_out_valid === 1'b1 && (^ring_out_data) === 1'bx) report_unknown("ring_out_data", "cfg_clk", cfg_cycle);
        end
    end

    // Vary the pass-through bus, whatever its valid bit is
    always @(negedge clk) begin
        pt_in_valid <= ~pt_in_valid;
        pt_in_data <= {pt_in_data[510:0], pt_in_data[511] ^ pt_in_data[300] ^ 1'b1};
    end

    // Ring write of one register, and its returned status
    reg [2:0] ring_status;

    task ring_write(input [7:0] address, input [15:0] value);
        begin
            @(negedge cfg_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= {4'd0, 1'b1, 3'd0, address, value};
            @(negedge cfg_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= 32'd0;
            ring_status = ring_out_valid === 1'b1 ? ring_out_data[26:24] : 3'd7;
            $display("xcheck: ring write 0x%02h = %0d returned status %0d", address, value, ring_status);
            if (ring_status !== 3'd1)
                fail("ring write not done");
        end
    endtask

    // Ring read of one register, which must come back known
    task ring_read(input [7:0] address);
        begin
            @(negedge cfg_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= {4'd0, 1'b0, 3'd0, address, 16'hc3a5};
            @(negedge cfg_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= 32'd0;
            ring_status = ring_out_valid === 1'b1 ? ring_out_data[26:24] : 3'd7;
            $display("xcheck: ring read 0x%02h returned status %0d and %b", address, ring_status, ring_out_data[15:0]);
            if (ring_status !== 3'd1 || (^ring_out_data[15:0]) === 1'bx)
                fail("ring read not done or unknown");
        end
    endtask

    // Wait for a port to open, with a limit
    task wait_ready(input integer limit, input integer which);
        integer waited;
        begin
            waited = 0;
            while ((which == 0 ? wgt_ready : act_ready) !== 1'b1 && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
        end
    endtask

    // Streams with known, varied data
    integer beat;
    integer words;
    integer lasts;

    task send_weights;
        begin
            for (beat = 0; beat < 7 * CHANNELS; beat = beat + 1) begin
                wgt_valid <= 1'b1;
                wgt_data <= {beat[7:0] ^ 8'h5a, {7{beat[7:0] * 8'd37 + 8'd11}}};
                @(posedge clk);
                while (wgt_ready !== 1'b1)
                    @(posedge clk);
                @(negedge clk);
            end
            wgt_valid <= 1'b0;
        end
    endtask

    task send_run;
        begin
            for (beat = 0; beat < 22 * CHANNELS / 8; beat = beat + 1) begin
                act_valid <= 1'b1;
                act_data <= {64{beat[7:0] * 8'd13 + 8'd7}};
                @(posedge clk);
                while (act_ready !== 1'b1)
                    @(posedge clk);
                @(negedge clk);
            end
            act_valid <= 1'b0;
        end
    endtask

    // Count output words
    always @(posedge clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            words = words + 1;
            if (out_last === 1'b1)
                lasts = lasts + 1;
        end
    end

    // Stop a sequence that stalls
    initial begin
        #(2.0 * CORE_HALF * STALL_CYCLES);
        fail("the sequence stalled");
        $display("xcheck: FAIL with %0d errors", errors);
        $finish;
    end

    // Reset order and release edges
    integer seed;
    integer core_edges;
    integer cfg_edges;

    // Sequence
    initial begin
        words = 0;
        lasts = 0;
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        core_edges = 3 + (seed - 1) % 4;
        cfg_edges = 3 + (seed - 1) / 4 % 3;

        if ($test$plusargs("core_first")) begin
            // Release the core before the configuration reset has passed its synchronizer
            $display("xcheck: both resets asserted, rst_n released after %0d clk edges, cfg_rst_n after %0d cfg_clk edges",
                     core_edges, cfg_edges);
            fork
                begin
                    repeat (2) @(posedge clk);
                    core_checks = 1;
                    repeat (core_edges - 2) @(posedge clk);
                    @(negedge clk);
                    rst_n <= 1'b1;
                    $display("xcheck: rst_n released at core cycle %0d", core_cycle);

                    // Check every output once the release has passed the tiles' reset registers
                    repeat (4) @(posedge clk);
                    core_checks = 2;
                    $display("xcheck: checking every cycle from core cycle %0d", core_cycle);
                end
                begin
                    repeat (cfg_edges) @(posedge cfg_clk);
                    @(negedge cfg_clk);
                    cfg_rst_n <= 1'b1;
                    $display("xcheck: cfg_rst_n released at cfg_clk cycle %0d", cfg_cycle);
                end
            join
        end else begin
            $display("xcheck: both resets asserted for %0d cfg_clk cycles", RESET_CFG_CYCLES);

            // Check the closed ports once the reset has passed the synchronizer
            repeat (2) @(posedge clk);
            core_checks = 1;
            repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);

            // Release both resets between edges
            @(negedge clk);
            rst_n <= 1'b1;
            @(negedge cfg_clk);
            cfg_rst_n <= 1'b1;
            core_checks = 2;
            $display("xcheck: resets released at core cycle %0d, checking every cycle", core_cycle);
        end

        repeat (IDLE_CYCLES) @(posedge clk);
        $display("xcheck: %0d idle cycles after reset, %0d errors", IDLE_CYCLES, errors);

        // Read the state that the core reports, then apply the default channel count
        ring_read(8'h04);
        ring_read(8'h06);
        ring_write(8'h01, CHANNELS);
        ring_write(8'h03, 16'd1);

        // Load every weight record of the layer
        wait_ready(400, 0);
        if (wgt_ready !== 1'b1) begin
            fail("wgt_ready did not rise after the apply");
        end else begin
            $display("xcheck: wgt_ready at core cycle %0d, sending %0d weight beats", core_cycle, 7 * CHANNELS);
            send_weights;
        end

        // Send one run and wait for its words
        wait_ready(200, 1);
        if (act_ready !== 1'b1) begin
            fail("act_ready did not rise after the weights");
        end else begin
            $display("xcheck: act_ready at core cycle %0d, sending %0d activation beats", core_cycle, 22 * CHANNELS / 8);
            send_run;
            beat = 0;
            while (lasts == 0 && beat < 6000) begin
                @(posedge clk);
                beat = beat + 1;
            end
            $display("xcheck: %0d output words, last at core cycle %0d", words, core_cycle);
            if (words != CHANNELS || lasts != 1)
                fail("the run did not leave as one complete run");
        end

        repeat (TAIL_CYCLES) @(posedge clk);
        $display("xcheck: %0d core cycles and %0d cfg_clk cycles checked", core_cycle, cfg_cycle);
        if (errors == 0)
            $display("xcheck: PASS");
        else
            $display("xcheck: FAIL with %0d errors", errors);
        $finish;
    end

endmodule
