// Weight record distributor

module dwln_param_distributor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apply,
    input  wire [5:0]   last_record,
    input  wire [1:0]   param_req,
    output reg  [1:0]   param_valid,
    output reg  [63:0]  param_data,
    output reg          read_enable,
    output wire [7:0]   read_address,
    input  wire [255:0] read_data
);

    // Requests of the north tile (bit 0) and the south tile (bit 1)
    reg [1:0] pending;
    reg [5:0] north_record;
    reg [5:0] south_record;
    reg       last_south;

    // Record being read
    reg       reading_south;
    reg [2:0] read_beat;
    reg [6:0] read_record;

    // Read data in flight
    reg       data_valid;
    reg       data_south;
    reg [1:0] data_slice;

    wire choose_south = pending[1] & (~pending[0] | ~last_south);
    wire read_last = read_enable & (read_beat == 3'd6);
    wire start = (~read_enable | read_last) & (|pending);
    wire [5:0] chosen_record = choose_south ? south_record : north_record;
    wire [5:0] following_record = chosen_record == last_record ? 6'd0 : chosen_record + 6'd1;

    // Beats 0 to 3 lie in the even word and beats 4 to 6 in the odd one
    assign read_address = {read_record, read_beat[2]};

    // Requests
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 2'b00;
            last_south <= 1'b0;
        end else begin
            pending <= (pending & ~({choose_south, ~choose_south} & {2{start}})) | param_req;
            if (start) begin
                last_south <= choose_south;
            end
        end
    end

    // Record pointers, restarted by every apply
    always @(posedge clk) begin
        if (!rst_n || apply) begin
            north_record <= 6'd0;
            south_record <= 6'd0;
        end else if (start) begin
            if (choose_south) begin
                south_record <= following_record;
            end else begin
                north_record <= following_record;
            end
        end
    end

    // Read the record's words, one beat a cycle, and go straight on to the next record
    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else if (start) begin
            read_enable <= 1'b1;
        end else if (read_last) begin
            read_enable <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            reading_south <= choose_south;
            read_beat <= 3'd0;
            read_record <= choose_south ? {1'b0, chosen_record} + 7'd48 : {1'b0, chosen_record};
        end else if (read_enable) begin
            read_beat <= read_beat + 3'd1;
        end
    end

    // Send each beat from the read data
    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            param_valid <= 2'b00;
        end else begin
            data_valid <= read_enable;
            param_valid <= {data_valid & data_south, data_valid & ~data_south};
        end
    end

    always @(posedge clk) begin
        data_south <= reading_south;
        data_slice <= read_beat[1:0];
    end

    always @(posedge clk) begin
        if (data_valid) begin
            param_data <= read_data[64 * data_slice +: 64];
        end
    end

endmodule
