// Clock gate, synthesis view

module dwln_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
