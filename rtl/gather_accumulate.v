// ==============================================================================
// gather_accumulate.v
// Own term, ReLU and message sum per lane
// ==============================================================================

module gather_accumulate #(
    parameter LANES = 3
) (
    input                      clk,
    input                      reset,
    input                      scan_en,

    // From the crossbar
    input      [256*LANES-1:0] gather_word,
    input      [LANES-1:0]     gather_valid,
    input                      gather_last,

    // Own terms, from the lane result registers
    input      [256*LANES-1:0] own_term,
    input                      clear,
    input      [19:0]          clear_value,

    output     [320*LANES-1:0] message_sum,
    output                     done
);

    // ------------------------------------------------------------------------------
    // End of the gather
    // ------------------------------------------------------------------------------

    // The last word's mark reaches this stage with the word itself, so done
    // follows any change of the gather pipeline depth. It is high in the cycle
    // of the group's last accumulate.
    reg   last_q;

    always @(posedge clk) begin
        if (reset) begin
            last_q <= 1'b0;
        end else begin
            last_q <= gather_last;
        end
    end

    assign done = last_q;

    // ------------------------------------------------------------------------------
    // Gather registers and sums
    // ------------------------------------------------------------------------------

    genvar k;
    genvar o;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire         word_clk;
            wire         sum_clk;
            reg          valid_q;
            reg  [255:0] word_q;

            clock_gate u_gate_word (
                .clk         (clk),
                .reset       (reset),
                .enable      (gather_valid[k]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            clock_gate u_gate_sum (
                .clk         (clk),
                .reset       (reset),
                .enable      (valid_q | clear),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            always @(posedge clk) begin
                if (reset) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= gather_valid[k];
                end
            end

            always @(posedge word_clk) begin
                word_q <= gather_word[256*k+255:256*k];
            end

            // ReLU(n + s) is added as n + s when that is not negative. The sign
            // and the three-input sum are formed side by side, which keeps the
            // stage to one carry chain.
            for (o = 0; o < 16; o = o + 1) begin : g_channel
                reg  [19:0]         sum_q;
                wire [15:0]         neighbor = word_q[16*o+15:16*o];
                wire [15:0]         own      = own_term[256*k+16*o+15:256*k+16*o];
                wire signed [16:0]  pre_relu = {neighbor[15], neighbor} + {own[15], own};
                wire [19:0]         total    = sum_q + {{4{neighbor[15]}}, neighbor} + {{4{own[15]}}, own};

                always @(posedge sum_clk) begin
                    if (clear) begin
                        sum_q <= clear_value;
                    end else if (pre_relu >= 0) begin
                        sum_q <= total;
                    end
                end

                assign message_sum[320*k+20*o+19:320*k+20*o] = sum_q;
            end
        end
    endgenerate

endmodule
