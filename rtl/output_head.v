// ==============================================================================
// output_head.v
// Output layer, scores and trigger compare
// ==============================================================================

module output_head (
    input              clk,
    input              reset,

    // Readout words from the west register
    input      [31:0]  head_word,
    input              head_bias_load,
    input              head_product,
    input              head_first,
    input              head_last,
    input      [7:0]   pool_value,

    input      [4:0]   shift_out,
    input      [15:0]  threshold,
    input              zero_result,

    output             result_valid,
    output     [15:0]  result_score0,
    output     [15:0]  result_score1,
    output             result_trigger
);

    // ------------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------------

    reg  [31:0]  bias_q;
    reg  [15:0]  product0_q;
    reg  [15:0]  product1_q;
    reg          product_valid_q;
    reg          product_first_q;
    reg          product_last_q;

    wire signed [7:0]   weight0 = head_word[7:0];
    wire signed [7:0]   weight1 = head_word[15:8];
    wire signed [7:0]   pooled  = pool_value;
    wire signed [15:0]  product0 = weight0 * pooled;
    wire signed [15:0]  product1 = weight1 * pooled;

    always @(posedge clk) begin
        if (head_bias_load) begin
            bias_q <= head_word[31:0];
        end
        if (head_product) begin
            product0_q <= product0;
            product1_q <= product1;
        end
        product_first_q <= head_first;
        product_last_q  <= head_last;
    end

    // ------------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------------

    reg  [21:0]  sum0_q;
    reg  [21:0]  sum1_q;
    reg          sum_done_q;

    wire [21:0]  addend0 = product_first_q ? {{6{bias_q[15]}}, bias_q[15:0]} : sum0_q;
    wire [21:0]  addend1 = product_first_q ? {{6{bias_q[31]}}, bias_q[31:16]} : sum1_q;

    always @(posedge clk) begin
        if (product_valid_q) begin
            sum0_q <= addend0 + {{6{product0_q[15]}}, product0_q};
            sum1_q <= addend1 + {{6{product1_q[15]}}, product1_q};
        end
    end

    // ------------------------------------------------------------------------------
    // Scores and trigger
    // ------------------------------------------------------------------------------

    wire [15:0]  score0;
    wire [15:0]  score1;
    reg  [15:0]  score0_q;
    reg  [15:0]  score1_q;
    reg          score_valid_q;
    reg          zero_q;
    reg          trigger_q;
    reg          result_valid_q;

    requant #(
        .ROUND (1)
    ) u_requant_0 (
        .value   (sum0_q),
        .shift   (shift_out),
        .narrow  (1'b0),
        .rectify (1'b0),
        .result  (score0)
    );

    requant #(
        .ROUND (1)
    ) u_requant_1 (
        .value   (sum1_q),
        .shift   (shift_out),
        .narrow  (1'b0),
        .rectify (1'b0),
        .result  (score1)
    );

    wire [16:0]  difference = {score1_q[15], score1_q} - {score0_q[15], score0_q};
    wire signed [16:0]  difference_signed = difference;
    wire signed [16:0]  threshold_signed  = {threshold[15], threshold};

    always @(posedge clk) begin
        if (zero_result) begin
            score0_q <= 16'd0;
            score1_q <= 16'd0;
        end else if (sum_done_q) begin
            score0_q <= score0;
            score1_q <= score1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            product_valid_q <= 1'b0;
            sum_done_q      <= 1'b0;
            score_valid_q   <= 1'b0;
            zero_q          <= 1'b0;
            trigger_q       <= 1'b0;
            result_valid_q  <= 1'b0;
        end else begin
            product_valid_q <= head_product;
            sum_done_q      <= product_valid_q & product_last_q;
            score_valid_q   <= sum_done_q | zero_result;
            zero_q          <= zero_result;
            result_valid_q  <= score_valid_q;
            if (score_valid_q) begin
                trigger_q <= ~zero_q & (difference_signed >= threshold_signed);
            end
        end
    end

    assign result_valid   = result_valid_q;
    assign result_score0  = score0_q;
    assign result_score1  = score1_q;
    assign result_trigger = trigger_q;

endmodule
