// ==============================================================================
// clock_gate.v
// Integrated clock gate wrapper
// ==============================================================================

module clock_gate (
    input  clk,
    input  reset,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // Reset opens the gate so that synchronous resets reach the registers behind it
    wire open_gate = enable | reset;

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
