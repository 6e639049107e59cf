// ==============================================================================
// ICGx8DC_ASAP7_75t_L.v
// Behavioural simulation model of the ASAP7 clock gate
// ==============================================================================

// Simulation only. Synthesis and sign-off take the cell from the Liberty.
module ICGx8DC_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg open_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & open_latch;

endmodule
