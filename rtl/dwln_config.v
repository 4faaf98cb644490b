// Configuration registers and ring hop

module dwln_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,
    output wire        request,
    output reg  [8:0]  request_channels,
    output reg  [3:0]  request_shift,
    output reg  [4:0]  request_groups,
    input  wire        acknowledge,
    output wire        snapshot_request,
    input  wire        snapshot_acknowledge,
    input  wire        snapshot_configured,
    input  wire [7:0]  snapshot_loop,
    input  wire [8:0]  snapshot_applied
);

    `include "dwln_params.vh"

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CHANNELS = 8'h01;
    localparam [7:0] ADDRESS_SHIFT = 8'h02;
    localparam [7:0] ADDRESS_APPLY = 8'h03;
    localparam [7:0] ADDRESS_STATUS = 8'h04;
    localparam [7:0] ADDRESS_STATS_LOOP = 8'h05;
    localparam [7:0] ADDRESS_APPLIED = 8'h06;

    localparam [2:0] STATUS_NONE = 3'd0;
    localparam [2:0] STATUS_DONE = 3'd1;
    localparam [2:0] STATUS_BUSY = 3'd2;
    localparam [2:0] STATUS_ILLEGAL = 3'd3;

    localparam [8:0] DEFAULT_CHANNELS = 9'd96;
    localparam integer FIRST_GROUPS = 96 / GROUP;
    localparam integer LAST_GROUPS = 384 / GROUP;

    // Reset synchronizer
    wire reset_synced_n;
    wire reset_copy_n;

    dwln_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .synced_n (reset_synced_n),
        .reset_n  (reset_copy_n)
    );

    // Leave frames unexecuted for one cycle beyond the synchronized reset, as the core does at its ports
    wire active = reset_synced_n & reset_copy_n;

    // Core answers
    wire acknowledge_synced;
    wire snapshot_acknowledge_synced;

    dwln_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    dwln_sync u_snapshot_acknowledge_sync (
        .clk (clk),
        .d   (snapshot_acknowledge),
        .q   (snapshot_acknowledge_synced)
    );

    // Registers
    reg [8:0] channels;
    reg [3:0] shift;
    reg       illegal;
    reg       configured;
    reg [7:0] stats_loop;
    reg [8:0] applied;

    reg request_raised;
    reg snapshot_raised;

    wire busy = request_raised | acknowledge_synced;

    // Frame fields
    wire [3:0]  hop = ring_in_data[31:28];
    wire        write = ring_in_data[27];
    wire [2:0]  status_in = ring_in_data[26:24];
    wire [7:0]  address = ring_in_data[23:16];
    wire [15:0] data_in = ring_in_data[15:0];

    wire addressed = ring_in_valid & (hop == 4'd0) & (status_in == STATUS_NONE) & active;
    wire known = address <= ADDRESS_APPLIED;
    wire writable = (address == ADDRESS_CHANNELS) | (address == ADDRESS_SHIFT) | (address == ADDRESS_APPLY);

    // Check the channel count and find its group count
    reg       channels_legal;
    reg [4:0] channels_groups;
    integer   k;

    always @* begin
        channels_legal = 1'b0;
        channels_groups = FIRST_GROUPS[4:0];
        for (k = FIRST_GROUPS; k <= LAST_GROUPS; k = k + 1) begin
            if (channels == k * GROUP) begin
                channels_legal = 1'b1;
                channels_groups = k[4:0];
            end
        end
    end

    // Write decode
    wire write_taken = addressed & write & writable & ~busy;
    wire channels_write = write_taken & (address == ADDRESS_CHANNELS);
    wire shift_write = write_taken & (address == ADDRESS_SHIFT);
    wire apply_write = write_taken & (address == ADDRESS_APPLY) & data_in[0];
    wire apply_accept = apply_write & channels_legal;
    wire apply_refuse = apply_write & ~channels_legal;

    // Read value
    reg [15:0] read_value;

    always @* begin
        case (address)
            ADDRESS_ID:         read_value = 16'hD700 | LANES[15:0];
            ADDRESS_CHANNELS:   read_value = {7'd0, channels};
            ADDRESS_SHIFT:      read_value = {12'd0, shift};
            ADDRESS_STATUS:     read_value = {13'd0, illegal, configured, busy};
            ADDRESS_STATS_LOOP: read_value = {8'd0, stats_loop};
            ADDRESS_APPLIED:    read_value = {7'd0, applied};
            default:            read_value = 16'd0;
        endcase
    end

    // Outgoing status and data
    reg [2:0]  status_out;
    reg [15:0] data_out;

    always @* begin
        status_out = status_in;
        data_out = data_in;
        if (addressed) begin
            if (!known) begin
                status_out = STATUS_ILLEGAL;
            end else if (!write) begin
                status_out = STATUS_DONE;
                data_out = read_value;
            end else if (!writable) begin
                status_out = STATUS_ILLEGAL;
            end else if (busy) begin
                status_out = STATUS_BUSY;
            end else if (apply_refuse) begin
                status_out = STATUS_ILLEGAL;
            end else begin
                status_out = STATUS_DONE;
            end
        end
    end

    // Forward every frame one cycle later, without reset
    always @(posedge clk) begin
        ring_out_valid <= ring_in_valid;
        ring_out_data <= {hop - 4'd1, write, status_out, address, data_out};
    end

    // Writable registers
    always @(posedge clk) begin
        if (!active) begin
            channels <= DEFAULT_CHANNELS;
            shift <= 4'd0;
            illegal <= 1'b0;
        end else begin
            if (channels_write) begin
                channels <= data_in[8:0];
            end
            if (shift_write) begin
                shift <= data_in[3:0];
            end
            if (apply_accept) begin
                illegal <= 1'b0;
            end else if (apply_refuse) begin
                illegal <= 1'b1;
            end
        end
    end

    // Apply request
    always @(posedge clk) begin
        if (!active) begin
            request_raised <= 1'b0;
        end else if (apply_accept) begin
            request_raised <= 1'b1;
        end else if (acknowledge_synced) begin
            request_raised <= 1'b0;
        end
    end

    // Hold the request copy through a configuration reset, so that the core never captures a changing value
    always @(posedge clk) begin
        if (apply_accept) begin
            request_channels <= channels;
            request_shift <= shift;
            request_groups <= channels_groups;
        end
    end

    // Repeat the status snapshot handshake
    always @(posedge clk) begin
        if (!active) begin
            snapshot_raised <= 1'b0;
        end else begin
            snapshot_raised <= ~snapshot_acknowledge_synced;
        end
    end

    // Show the core no request until the reset has cleared it. The flops hold their power-up values
    // until the synchronized reset reaches them, and for as long as cfg_clk is stopped, so the raw
    // reset masks them from the moment it is asserted.
    assign request = request_raised & active & rst_n;
    assign snapshot_request = snapshot_raised & active & rst_n;

    // Copy the snapshot
    always @(posedge clk) begin
        if (!active) begin
            configured <= 1'b0;
            stats_loop <= 8'd0;
            applied <= 9'd0;
        end else if (snapshot_raised & snapshot_acknowledge_synced) begin
            configured <= snapshot_configured;
            stats_loop <= snapshot_loop;
            applied <= snapshot_applied;
        end
    end

endmodule
