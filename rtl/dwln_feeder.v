// Activation feeder

module dwln_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_open,
    input  wire [4:0]   cfg_groups,
    input  wire         act_open,
    input  wire         hold_next,
    input  wire         act_valid,
    input  wire [511:0] act_data,
    output wire         act_ready,
    output wire [7:0]   feed_valid,
    input  wire [7:0]   feed_ready,
    output reg  [1:0]   feed_lane,
    output reg  [447:0] feed_data,
    output wire         run_start,
    output wire         at_boundary
);

    `include "dwln_params.vh"

    reg ready;

    assign act_ready = ready & port_open;

    wire accept = act_valid & act_ready;

    // Beat position at the port
    reg [1:0] lane;
    reg [4:0] column;
    reg [4:0] group;

    wire last_lane = lane == LANES[1:0] - 2'd1;
    wire last_column = column == 5'd21;
    wire last_group = group == cfg_groups - 5'd1;
    wire run_end = accept & last_lane & last_column & last_group;

    assign at_boundary = (lane == 2'd0) & (column == 5'd0) & (group == 5'd0);
    assign run_start = accept & at_boundary;

    wire boundary_next = at_boundary ? ~accept : run_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane <= 2'd0;
            column <= 5'd0;
            group <= 5'd0;
        end else if (accept) begin
            if (!last_lane) begin
                lane <= lane + 2'd1;
            end else begin
                lane <= 2'd0;
                if (!last_column) begin
                    column <= column + 5'd1;
                end else begin
                    column <= 5'd0;
                    if (last_group) begin
                        group <= 5'd0;
                    end else begin
                        group <= group + 5'd1;
                    end
                end
            end
        end
    end

    // Drop the reserved byte of each slot
    wire [447:0] act_columns;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_slot
            assign act_columns[56 * t +: 56] = act_data[64 * t +: 56];
        end
    endgenerate

    // Skid register and tile handover
    reg         main_valid;
    reg         skid_valid;
    reg [1:0]   skid_lane;
    reg [447:0] skid_data;
    reg [7:0]   taken;

    assign feed_valid = {8{main_valid}} & ~taken;

    wire [7:0] handed = taken | (feed_valid & feed_ready);
    wire pop = main_valid & (&handed);
    // The main register is free when empty or emptied in this cycle. It then takes the skid beat
    // or the port's beat, which main_valid ignores unless a beat was accepted; its select thus
    // waits only for the tiles' feed_ready and not for act_valid.
    wire main_free = ~main_valid | pop;
    wire skid_load = ~skid_valid & main_valid & ~pop & accept;
    wire skid_valid_next = skid_valid ? ~pop : skid_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            taken <= 8'd0;
        end else begin
            main_valid <= skid_valid | (main_valid & ~pop) | accept;
            skid_valid <= skid_valid_next;
            taken <= pop ? 8'd0 : handed;
        end
    end

    // Take beats only while the layer runs, up to a run boundary once an apply waits
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= act_open & ~(hold_next & boundary_next) & ~skid_valid_next;
        end
    end

    // Beat registers. The clock gates open on registered conditions that cover every load, since
    // a gate's clock arrives far ahead of its registers' and act_valid with the tiles' feed_ready
    // came too late for its enable. The main register selects by multiplexer.
    wire main_clock;
    wire skid_clock;
    wire main_open = skid_valid | act_ready;
    wire skid_open = ~skid_valid & main_valid & act_ready;

    dwln_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_open),
        .test_enable (scan_en),
        .gated_clk   (main_clock)
    );

    dwln_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_open),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge main_clock) begin
        if (main_free) begin
            feed_lane <= skid_valid ? skid_lane : lane;
            feed_data <= skid_valid ? skid_data : act_columns;
        end
    end

    // The skid register is read only while skid_valid is set, and its gate stays shut then, so it
    // may take the port's beat whenever the gate is open, loaded or not
    always @(posedge skid_clock) begin
        skid_lane <= lane;
        skid_data <= act_columns;
    end

endmodule
