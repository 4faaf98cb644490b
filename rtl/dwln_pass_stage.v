// Pass-through bus stage

module dwln_pass_stage (
    input  wire         clk,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output reg          out_valid,
    output reg  [511:0] out_data
);

    // Keep this stage free of any reset, so that a reset of either domain never drops a neighbour's beat
    always @(posedge clk) begin
        out_valid <= in_valid;
        out_data <= in_data;
    end

endmodule
