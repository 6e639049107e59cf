// ==============================================================================
// pool.v
// Sum and max of the last features
// ==============================================================================

module pool (
    input              clk,
    input              reset,
    input              scan_en,

    input              clear,
    input              take,
    input      [127:0] take_word,

    // Readout, one entry of p a cycle
    input              step,
    input              step_max,
    input      [4:0]   shift_pool,
    output     [7:0]   value
);

    wire         pool_clk;

    clock_gate u_gate_pool (
        .clk         (clk),
        .reset       (reset),
        .enable      (clear | take | step),
        .test_enable (scan_en),
        .gated_clk   (pool_clk)
    );

    // ------------------------------------------------------------------------------
    // Sum and max per channel
    // ------------------------------------------------------------------------------

    // The features are ReLU outputs, so the sums and the max are unsigned. During
    // the readout both groups of registers shift toward channel 0, which feeds
    // the value register.
    wire [254:0] sum_chain;
    wire [135:0] max_chain;

    assign sum_chain[254:240] = 15'd0;
    assign max_chain[135:128] = 8'd0;

    genvar o;
    generate
        for (o = 0; o < 16; o = o + 1) begin : g_channel
            wire [7:0]   feature  = take_word[8*o+7:8*o];
            wire [14:0]  sum_next = sum_chain[15*o+29:15*o+15];
            wire [7:0]   max_next = max_chain[8*o+15:8*o+8];
            reg  [14:0]  sum_q;
            reg  [7:0]   max_q;

            always @(posedge pool_clk) begin
                if (clear) begin
                    sum_q <= 15'd0;
                    max_q <= 8'd0;
                end else if (take) begin
                    sum_q <= sum_q + {7'd0, feature};
                    if (feature > max_q) begin
                        max_q <= feature;
                    end
                end else if (step && !step_max) begin
                    sum_q <= sum_next;
                end else if (step) begin
                    max_q <= max_next;
                end
            end

            assign sum_chain[15*o+14:15*o] = sum_q;
            assign max_chain[8*o+7:8*o]    = max_q;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Readout value
    // ------------------------------------------------------------------------------

    wire [15:0]  pooled_sum;
    reg  [7:0]   value_q;

    requant #(
        .ROUND (1)
    ) u_requant (
        .value   ({7'd0, sum_chain[14:0]}),
        .shift   (shift_pool),
        .narrow  (1'b1),
        .rectify (1'b0),
        .result  (pooled_sum)
    );

    always @(posedge pool_clk) begin
        if (step) begin
            value_q <= step_max ? max_chain[7:0] : pooled_sum[7:0];
        end
    end

    assign value = value_q;

endmodule
