// Feed port

module dwln_feed_port (
    clk,
    rst_n,
    feed_valid,
    feed_ready,
    feed_lane,
    feed_data,
    last_group,
    lane_room,
    lane_push,
    push_data,
    run_started
);

`include "dwln_params.vh"

    input              clk;
    input              rst_n;
    input              feed_valid;
    output reg         feed_ready;
    input  [1:0]       feed_lane;
    input  [55:0]      feed_data;
    input  [4:0]       last_group;
    input  [LANES-1:0] lane_room;
    output [LANES-1:0] lane_push;
    output [55:0]      push_data;
    output             run_started;

    integer l;

    // Pin registers
    reg        beat_valid;
    reg [1:0]  beat_lane;
    reg [55:0] beat_data;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= feed_valid & feed_ready;
    end

    always @(posedge clk) begin
        beat_lane <= feed_lane;
        beat_data <= feed_data;
    end

    // Two-entry queue behind the pin registers
    reg [1:0]  queue_count;
    reg [1:0]  queue_lane [0:1];
    reg [55:0] queue_data [0:1];

    wire       from_queue = queue_count != 2'd0;
    wire       head_valid = from_queue | beat_valid;
    wire [1:0] head_lane = from_queue ? queue_lane[0] : beat_lane;
    assign push_data = from_queue ? queue_data[0] : beat_data;

    // Route the head to its lane buffer
    reg [LANES-1:0] head_select;

    always @(*) begin
        for (l = 0; l < LANES; l = l + 1)
            head_select[l] = head_lane == l;
    end

    wire dispatch = head_valid & |(head_select & lane_room);
    assign lane_push = {LANES{dispatch}} & head_select;

    // Queue a beat that cannot go straight on
    wire       pop = dispatch & from_queue;
    wire       enqueue = beat_valid & (from_queue | ~dispatch);
    wire [1:0] count_after_pop = queue_count - {1'b0, pop};
    wire [1:0] count_next = count_after_pop + {1'b0, enqueue};

    always @(posedge clk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= count_next;
    end

    always @(posedge clk) begin
        if (pop & queue_count[1]) begin
            queue_lane[0] <= queue_lane[1];
            queue_data[0] <= queue_data[1];
        end
        if (enqueue & (count_after_pop == 2'd0)) begin
            queue_lane[0] <= beat_lane;
            queue_data[0] <= beat_data;
        end
        if (enqueue & (count_after_pop == 2'd1)) begin
            queue_lane[1] <= beat_lane;
            queue_data[1] <= beat_data;
        end
    end

    // Offer ready only while the queue can take every beat in flight
    always @(posedge clk) begin
        if (!rst_n)
            feed_ready <= 1'b0;
        else
            feed_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & ~feed_ready);
    end

    // Count columns and groups of the run
    reg [4:0] column;
    reg [4:0] group;

    wire column_end = beat_valid & (beat_lane == LANES - 1);

    always @(posedge clk) begin
        if (!rst_n) begin
            column <= 5'd0;
            group <= 5'd0;
        end else if (column_end & (column == 5'd21)) begin
            column <= 5'd0;
            group <= (group == last_group) ? 5'd0 : group + 5'd1;
        end else if (column_end) begin
            column <= column + 5'd1;
        end
    end

    assign run_started = beat_valid & (column == 5'd0) & (group == 5'd0) & (beat_lane == 2'd0);

endmodule
