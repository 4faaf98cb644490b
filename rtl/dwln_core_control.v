// Core configuration and layer control

module dwln_core_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       request,
    input  wire [8:0] request_channels,
    input  wire [3:0] request_shift,
    input  wire [4:0] request_groups,
    output reg        acknowledge,
    input  wire       snapshot_request,
    output reg        snapshot_acknowledge,
    output reg        snapshot_configured,
    output reg  [7:0] snapshot_loop,
    output reg  [8:0] snapshot_applied,
    input  wire [7:0] stats_loop_max,
    input  wire       run_start,
    input  wire       run_done,
    input  wire       reorder_empty,
    input  wire       feeder_at_boundary,
    input  wire       weights_done,
    output reg  [8:0] cfg_channels,
    output reg  [3:0] cfg_shift,
    output reg  [4:0] cfg_groups,
    output wire       apply,
    output wire       hold_next,
    output wire       act_open
);

    `include "dwln_params.vh"

    localparam [1:0] UNCONFIGURED = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] RUNNING = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    localparam integer DEFAULT_GROUPS = 96 / GROUP;

    // Configuration side requests
    wire request_synced;
    wire snapshot_request_synced;

    dwln_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_synced)
    );

    dwln_sync u_snapshot_request_sync (
        .clk (clk),
        .d   (snapshot_request),
        .q   (snapshot_request_synced)
    );

    reg [1:0] state;
    reg       captured;
    reg       pending;
    reg [8:0] pending_channels;
    reg [3:0] pending_shift;
    reg [4:0] pending_groups;
    reg [3:0] runs_in_flight;

    wire configured = state != UNCONFIGURED;
    wire capture = request_synced & ~captured;
    wire idle = (runs_in_flight == 4'd0) & reorder_empty;

    assign apply = pending & idle & ((state == UNCONFIGURED) | (state == DRAINING));
    assign hold_next = capture | (pending & ~apply);
    assign act_open = state == RUNNING;

    // Acknowledge one cycle after the synchronized request. A core reset lets the acknowledge fall
    // with the request but never drops it by itself, because the configuration side would take that
    // as the end of the handshake while a request still raised is captured again after the reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= acknowledge & request_synced;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // Capture each request once, and again after a core reset
    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else begin
            captured <= request_synced;
        end
    end

    // Capture the pending copy
    always @(posedge clk) begin
        if (capture) begin
            pending_channels <= request_channels;
            pending_shift <= request_shift;
            pending_groups <= request_groups;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= hold_next;
        end
    end

    // Applied configuration
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_channels <= 9'd96;
            cfg_shift <= 4'd0;
            cfg_groups <= DEFAULT_GROUPS[4:0];
        end else if (apply) begin
            cfg_channels <= pending_channels;
            cfg_shift <= pending_shift;
            cfg_groups <= pending_groups;
        end
    end

    // Layer state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= UNCONFIGURED;
        end else begin
            case (state)
                UNCONFIGURED: begin
                    if (apply) begin
                        state <= LOADING;
                    end
                end
                LOADING: begin
                    if (weights_done) begin
                        state <= RUNNING;
                    end
                end
                RUNNING: begin
                    if (pending & feeder_at_boundary) begin
                        state <= DRAINING;
                    end
                end
                default: begin
                    if (apply) begin
                        state <= LOADING;
                    end
                end
            endcase
        end
    end

    // Count runs in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            runs_in_flight <= 4'd0;
        end else begin
            runs_in_flight <= runs_in_flight + {3'd0, run_start} - {3'd0, run_done};
        end
    end

    // Keep answering status snapshots through a core reset, so that the configuration side sees the reset values
    always @(posedge clk) begin
        snapshot_acknowledge <= snapshot_request_synced;
    end

    always @(posedge clk) begin
        if (snapshot_request_synced & ~snapshot_acknowledge) begin
            snapshot_configured <= configured;
            snapshot_loop <= stats_loop_max;
            snapshot_applied <= configured ? cfg_channels : 9'd0;
        end
    end

endmodule
