// ==============================================================================
// requant.v
// Shift, round half up and saturate
// ==============================================================================

module requant #(
    parameter ROUND = 1
) (
    input      [21:0]  value,
    input      [4:0]   shift,
    input              narrow,
    input              rectify,
    output reg [15:0]  result
);

    // ------------------------------------------------------------------------------
    // Shift and round
    // ------------------------------------------------------------------------------

    // With ROUND = 0 the value already holds the rounding constant 2^(s-1),
    // added as the start of its sum, and only the shift is left. With
    // ROUND = 1, shifting by s - 1 and halving with the dropped bit added back
    // equals adding 2^(s-1) first, and needs only an incrementer.
    wire signed [21:0]  value_signed = value;
    wire        [21:0]  scaled;

    generate
        if (ROUND == 0) begin : g_shift
            assign scaled = value_signed >>> shift;
        end else begin : g_round
            wire        [4:0]   shift_less = shift - 5'd1;
            wire signed [21:0]  halved     = value_signed >>> shift_less;
            wire        [21:0]  rounded    = {halved[21], halved[21:1]} + {21'd0, halved[0]};

            assign scaled = (shift == 5'd0) ? value : rounded;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Saturate
    // ------------------------------------------------------------------------------

    wire                fits_int16   = (&scaled[21:15]) | ~(|scaled[21:15]);
    wire                fits_int8    = (&scaled[21:7]) | ~(|scaled[21:7]);
    wire                negative     = scaled[21];

    always @* begin
        if (rectify && negative) begin
            result = 16'h0000;
        end else if (narrow) begin
            if (fits_int8) begin
                result = {{8{scaled[7]}}, scaled[7:0]};
            end else if (negative) begin
                result = 16'hff80;
            end else begin
                result = 16'h007f;
            end
        end else begin
            if (fits_int16) begin
                result = scaled[15:0];
            end else if (negative) begin
                result = 16'h8000;
            end else begin
                result = 16'h7fff;
            end
        end
    end

endmodule
