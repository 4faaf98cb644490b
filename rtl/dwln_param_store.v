// Weight parameter store

module dwln_param_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_open,
    input  wire [4:0]   cfg_groups,
    input  wire         apply,
    input  wire         wgt_valid,
    input  wire [63:0]  wgt_data,
    output wire         wgt_ready,
    output wire         weights_done,
    input  wire [7:0]   param_req,
    output wire [7:0]   param_valid,
    output wire [511:0] param_data
);

    `include "dwln_params.vh"

    // Load window, open from an apply to the last beat of the layer
    reg loading;

    assign wgt_ready = loading & port_open;

    wire accept = wgt_valid & wgt_ready;

    // Record position at the port
    reg [2:0] beat;
    reg [1:0] lane;
    reg [2:0] tile;
    reg [4:0] group;
    reg [5:0] group_base;

    wire last_beat = beat == 3'd6;
    wire last_lane = lane == LANES[1:0] - 2'd1;
    wire last_tile = tile == 3'd7;
    wire last_group = group == cfg_groups - 5'd1;
    wire layer_end = last_beat & last_lane & last_tile & last_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
        end else if (apply) begin
            loading <= 1'b1;
        end else if (accept & layer_end) begin
            loading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 3'd0;
            lane <= 2'd0;
            tile <= 3'd0;
            group <= 5'd0;
            group_base <= 6'd0;
        end else if (accept) begin
            if (!last_beat) begin
                beat <= beat + 3'd1;
            end else begin
                beat <= 3'd0;
                if (!last_lane) begin
                    lane <= lane + 2'd1;
                end else begin
                    lane <= 2'd0;
                    if (!last_tile) begin
                        tile <= tile + 3'd1;
                    end else begin
                        tile <= 3'd0;
                        if (last_group) begin
                            group <= 5'd0;
                            group_base <= 6'd0;
                        end else begin
                            group <= group + 5'd1;
                            group_base <= group_base + LANES[5:0];
                        end
                    end
                end
            end
        end
    end

    // Register the beat with its macro and record address
    reg        beat_valid;
    reg        beat_layer_end;
    reg [2:0]  beat_index;
    reg [1:0]  beat_macro;
    reg [6:0]  beat_record;
    reg [63:0] beat_data;
    wire       beat_clock;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    // The gate opens while the port is ready, a registered condition that covers every beat, since
    // the gate's clock arrives far ahead of its registers' and wgt_valid came too late for its
    // enable. The registers may take the port whenever the gate is open: every use of them waits
    // for beat_valid, which records whether a beat was accepted.
    dwln_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (wgt_ready),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_layer_end <= layer_end;
        beat_index <= beat;
        beat_macro <= tile[1:0];
        beat_record <= (tile[2] ? 7'd48 : 7'd0) + {1'b0, group_base} + {5'd0, lane};
        beat_data <= wgt_data;
    end

    // Collect beats 0 to 2 and 4 to 5, low beat first
    wire       word_write = beat_valid & ((beat_index == 3'd3) | (beat_index == 3'd6));
    wire       odd_word = beat_index[2];
    reg [191:0] assembly;
    wire       assembly_clock;

    dwln_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (beat_valid & ~word_write),
        .test_enable (scan_en),
        .gated_clk   (assembly_clock)
    );

    always @(posedge assembly_clock) begin
        assembly <= {beat_data, assembly[191:64]};
    end

    // Word 2a takes record bits 255 to 0, word 2a + 1 bits 447 to 256 with its upper beat zero
    wire [255:0] write_data = odd_word ? {64'd0, beat_data, assembly[191:64]} : {beat_data, assembly};
    wire [7:0]   write_address = {beat_record, odd_word};

    assign weights_done = beat_valid & beat_layer_end;

    // Last record index of a run inside a tile
    wire [5:0] last_record = cfg_groups * LANES[5:0] - 6'd1;

    // Parameter macros and their distributors
    wire [3:0]   macro_write;
    wire [3:0]   read_enable;
    wire [31:0]  read_address;
    wire [1023:0] read_data;
    wire [255:0] distributor_data;

    assign macro_write = {4{word_write}} & (4'b0001 << beat_macro);

    dwln_param_distributor u_distributor_0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .apply        (apply),
        .last_record  (last_record),
        .param_req    ({param_req[4], param_req[0]}),
        .param_valid  ({param_valid[4], param_valid[0]}),
        .param_data   (distributor_data[63:0]),
        .read_enable  (read_enable[0]),
        .read_address (read_address[7:0]),
        .read_data    (read_data[255:0])
    );

    dwln_param_distributor u_distributor_1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .apply        (apply),
        .last_record  (last_record),
        .param_req    ({param_req[5], param_req[1]}),
        .param_valid  ({param_valid[5], param_valid[1]}),
        .param_data   (distributor_data[127:64]),
        .read_enable  (read_enable[1]),
        .read_address (read_address[15:8]),
        .read_data    (read_data[511:256])
    );

    dwln_param_distributor u_distributor_2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .apply        (apply),
        .last_record  (last_record),
        .param_req    ({param_req[6], param_req[2]}),
        .param_valid  ({param_valid[6], param_valid[2]}),
        .param_data   (distributor_data[191:128]),
        .read_enable  (read_enable[2]),
        .read_address (read_address[23:16]),
        .read_data    (read_data[767:512])
    );

    dwln_param_distributor u_distributor_3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .apply        (apply),
        .last_record  (last_record),
        .param_req    ({param_req[7], param_req[3]}),
        .param_valid  ({param_valid[7], param_valid[3]}),
        .param_data   (distributor_data[255:192]),
        .read_enable  (read_enable[3]),
        .read_address (read_address[31:24]),
        .read_data    (read_data[1023:768])
    );

    dwln_sram_256x256 u_param_ram_0 (
        .clk   (clk),
        .ce    (macro_write[0] | read_enable[0]),
        .we    (macro_write[0]),
        .addr  (macro_write[0] ? write_address : read_address[7:0]),
        .wdata (write_data),
        .rdata (read_data[255:0])
    );

    dwln_sram_256x256 u_param_ram_1 (
        .clk   (clk),
        .ce    (macro_write[1] | read_enable[1]),
        .we    (macro_write[1]),
        .addr  (macro_write[1] ? write_address : read_address[15:8]),
        .wdata (write_data),
        .rdata (read_data[511:256])
    );

    dwln_sram_256x256 u_param_ram_2 (
        .clk   (clk),
        .ce    (macro_write[2] | read_enable[2]),
        .we    (macro_write[2]),
        .addr  (macro_write[2] ? write_address : read_address[23:16]),
        .wdata (write_data),
        .rdata (read_data[767:512])
    );

    dwln_sram_256x256 u_param_ram_3 (
        .clk   (clk),
        .ce    (macro_write[3] | read_enable[3]),
        .we    (macro_write[3]),
        .addr  (macro_write[3] ? write_address : read_address[31:24]),
        .wdata (write_data),
        .rdata (read_data[1023:768])
    );

    // Tiles m and m + 4 share the data of distributor m
    assign param_data = {distributor_data, distributor_data};

endmodule
