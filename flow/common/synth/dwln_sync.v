// Synchronizer, synthesis view

module dwln_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Keep both stages apart from equal registers elsewhere
    (* keep *) reg meta;
    (* keep *) reg stable;

    always @(posedge clk) begin
        meta <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
