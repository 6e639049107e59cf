// ==============================================================================
// gather_crossbar.v
// Eight banks to the lanes, 256 bits each
// ==============================================================================

module gather_crossbar #(
    parameter LANES = 3
) (
    input                      clk,
    input                      reset,

    // Stage 1, from the arbiter
    input      [LANES-1:0]     grant,
    input      [3*LANES-1:0]   grant_bank,
    input                      grant_last,

    // Bank wrapper outputs, stage 3
    input      [2047:0]        bank_rdata,

    // Into the gather registers
    output     [256*LANES-1:0] gather_word,
    output     [LANES-1:0]     gather_valid,
    output                     gather_last
);

    // ------------------------------------------------------------------------------
    // Select pipeline, stages 2 and 3
    // ------------------------------------------------------------------------------

    // The select travels beside the read through the macro and its output
    // register.
    reg  [LANES-1:0]     grant_q2;
    reg  [LANES-1:0]     grant_q3;
    reg                  last_q2;
    reg                  last_q3;
    reg  [3*LANES-1:0]   bank_q2;
    reg  [3*LANES-1:0]   bank_q3;

    always @(posedge clk) begin
        if (reset) begin
            grant_q2 <= {LANES{1'b0}};
            grant_q3 <= {LANES{1'b0}};
            last_q2  <= 1'b0;
            last_q3  <= 1'b0;
        end else begin
            grant_q2 <= grant;
            grant_q3 <= grant_q2;
            last_q2  <= grant_last;
            last_q3  <= last_q2;
        end
    end

    always @(posedge clk) begin
        bank_q2 <= grant_bank;
        bank_q3 <= bank_q2;
    end

    // ------------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [2:0] select = bank_q3[3*k+2:3*k];

            assign gather_word[256*k+255:256*k] = bank_rdata[256*select +: 256];
        end
    endgenerate

    assign gather_valid = grant_q3;
    assign gather_last  = last_q3;

endmodule
