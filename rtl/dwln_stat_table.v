// Pixel statistics table

module dwln_stat_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        stat_valid,
    input  wire [3:0]  stat_pixel,
    input  wire [23:0] stat_mean,
    input  wire [15:0] stat_rstd,
    input  wire [4:0]  stat_shift,
    input  wire        run_done,
    input  wire [3:0]  read_pixel,
    output wire        stats_ready,
    output wire [23:0] read_mean,
    output wire [15:0] read_rstd,
    output wire [4:0]  read_shift
);

    genvar e;

    // Pin registers
    reg        arrived;
    reg [3:0]  arrived_pixel;
    reg [44:0] arrived_stats;

    always @(posedge clk) begin
        if (!rst_n)
            arrived <= 1'b0;
        else
            arrived <= stat_valid;
    end

    always @(posedge clk) begin
        arrived_pixel <= stat_pixel;
        arrived_stats <= {stat_shift, stat_rstd, stat_mean};
    end

    // Entries
    wire [44:0] entry [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            wire       entry_clock;
            reg [44:0] stats;

            dwln_clock_gate u_gate (
                .clk         (clk),
                .enable      (arrived & (arrived_pixel == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock)
                stats <= arrived_stats;

            assign entry[e] = stats;
        end
    endgenerate

    // Count the run's pixels
    reg [4:0] count;

    always @(posedge clk) begin
        if (!rst_n)
            count <= 5'd0;
        else
            count <= (run_done ? 5'd0 : count) + {4'd0, arrived};
    end

    wire [44:0] selected = entry[read_pixel];

    assign stats_ready = count[4];
    assign read_mean = selected[23:0];
    assign read_rstd = selected[39:24];
    assign read_shift = selected[44:40];

endmodule
