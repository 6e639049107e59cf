// ==============================================================================
// node_lane.v
// Sixteen MACs, operands and result register of one lane
// ==============================================================================

module node_lane (
    input              clk,
    input              reset,
    input              scan_en,

    // Broadcast columns
    input      [127:0] column_weight,
    input      [351:0] column_start,
    input      [15:0]  column_first,

    // Operand and accumulate control
    input              operand_active,
    input      [3:0]   select_index,
    input              select_message,
    input              accumulate_enable,

    // Requantization, per channel column
    input              result_load,
    input      [15:0]  result_message,
    input      [15:0]  result_narrow,
    input      [79:0]  result_shift,
    input      [319:0] message_sum,

    // Features
    input      [127:0] feature_data,
    input              feature_load,
    input              feature_swap,

    output     [255:0] result
);

    // ------------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------------

    wire next_clk;
    wire feature_clk;
    wire operand_clk;
    wire accumulate_clk;
    wire result_clk;

    clock_gate u_gate_next (
        .clk         (clk),
        .reset       (reset),
        .enable      (feature_load),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    clock_gate u_gate_feature (
        .clk         (clk),
        .reset       (reset),
        .enable      (feature_swap),
        .test_enable (scan_en),
        .gated_clk   (feature_clk)
    );

    clock_gate u_gate_operand (
        .clk         (clk),
        .reset       (reset),
        .enable      (operand_active),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_gate_accumulate (
        .clk         (clk),
        .reset       (reset),
        .enable      (accumulate_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    clock_gate u_gate_result (
        .clk         (clk),
        .reset       (reset),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------------------
    // Feature registers
    // ------------------------------------------------------------------------------

    // The next group's features arrive while the current group computes.
    reg  [127:0] feature_next_q;
    reg  [127:0] feature_q;

    always @(posedge next_clk) begin
        feature_next_q <= feature_data;
    end

    always @(posedge feature_clk) begin
        feature_q <= feature_next_q;
    end

    // ------------------------------------------------------------------------------
    // Lane operand
    // ------------------------------------------------------------------------------

    // The message m sits in the low bytes of the result register between its
    // requantization and the end of the m columns.
    reg  [7:0]   operand_select_q;
    wire [255:0] result_word;
    wire [7:0]   feature_byte = feature_q[8*select_index +: 8];
    wire [7:0]   message_byte = result_word[16*select_index +: 8];

    always @(posedge operand_clk) begin
        operand_select_q <= select_message ? message_byte : feature_byte;
    end

    // ------------------------------------------------------------------------------
    // Channel columns
    // ------------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_column
            wire [21:0]  sum;
            wire [21:0]  requant_value;
            wire [15:0]  requantized;
            reg  [15:0]  result_q;

            mac u_mac (
                .clk            (operand_clk),
                .accumulate_clk (accumulate_clk),
                .weight         (column_weight[8*c+7:8*c]),
                .operand        (operand_select_q),
                .first          (column_first[c]),
                .start          (column_start[22*c+21:22*c]),
                .sum            (sum)
            );

            assign requant_value = result_message[c] ? {2'b00, message_sum[20*c+19:20*c]} : sum;

            // The sums already hold their rounding constants.
            requant #(
                .ROUND (0)
            ) u_requant (
                .value   (requant_value),
                .shift   (result_shift[5*c+4:5*c]),
                .narrow  (result_narrow[c]),
                .rectify (result_narrow[c]),
                .result  (requantized)
            );

            always @(posedge result_clk) begin
                result_q <= requantized;
            end

            assign result_word[16*c+15:16*c] = result_q;
        end
    endgenerate

    assign result = result_word;

endmodule
