// Reset synchronizer

module dwln_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire synced_n,
    output reg  reset_n
);

    dwln_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (synced_n)
    );

    // Delay the synchronized reset once more for the logic behind it
    always @(posedge clk) begin
        reset_n <= synced_n;
    end

endmodule
