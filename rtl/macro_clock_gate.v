// ==============================================================================
// macro_clock_gate.v
// Clock gate of one SRAM macro
// ==============================================================================

module macro_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // Sized for the macro clock pin of about 25 fF and the wire to it. ICGx4
    // would meet the slew limit at the pin alone, with little left for the
    // wire, and repair does not resize clock gates.
    ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
