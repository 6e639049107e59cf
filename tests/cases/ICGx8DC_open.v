// ==============================================================================
// ICGx8DC_open.v
// Clock gate model that never closes, for the macro clock check
// ==============================================================================

module ICGx8DC_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    assign GCLK = CLK;

endmodule
