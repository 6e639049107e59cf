// ==============================================================================
// weight_broadcast.v
// Weight reads, column broadcast and control pipeline
// ==============================================================================

module weight_broadcast #(
    parameter LANES = 3
) (
    input              clk,
    input              reset,
    input              scan_en,

    // Issue from the sequencer
    input              issue_column,
    input              issue_bias,
    input              issue_head_bias,
    input              issue_head_weight,
    input      [7:0]   issue_address,
    input      [4:0]   issue_index,
    input              issue_message,
    input              issue_first,
    input              issue_last,
    input              issue_sum_s,
    input              issue_sum_u,
    input      [6:0]   issue_group,

    // Weight memory
    output             wgt_ce,
    output     [7:0]   wgt_addr,
    input      [127:0] wgt_rdata,

    // Shifts and rounding constants of the layer
    input      [4:0]   shift_n,
    input      [4:0]   shift_s,
    input      [4:0]   shift_m,
    input      [4:0]   shift_u,
    input      [21:0]  round_n,
    input      [21:0]  round_s,
    input      [21:0]  round_u,

    // Last accumulate of a gather
    input              gather_done,

    // Lanes
    output     [127:0] column_weight,
    output     [351:0] column_start,
    output [16*LANES-1:0] column_first,
    output             operand_active,
    output     [3:0]   select_index,
    output             select_message,
    output             accumulate_enable,
    output             result_load,
    output     [15:0]  result_message,
    output     [15:0]  result_narrow,
    output     [79:0]  result_shift,

    // Finished sums
    output             projection_ready,
    output             update_ready,
    output     [6:0]   result_group,

    // Readout
    output             readout_step,
    output             readout_max,
    output     [31:0]  head_word,
    output             head_bias_load,
    output             head_product,
    output             head_first,
    output             head_last
);

    // ------------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------------

    assign wgt_ce   = issue_column | issue_bias | issue_head_bias | issue_head_weight;
    assign wgt_addr = issue_address;

    // ------------------------------------------------------------------------------
    // Control pipeline, stages 1 to 3 (read in flight)
    // ------------------------------------------------------------------------------

    // Stage n holds the tag of the word issued n cycles ago. Stage 3 meets the
    // word at the wrapper output.
    reg          column_q1;
    reg          bias_q1;
    reg          head_bias_q1;
    reg          head_weight_q1;
    reg  [16:0]  tag_q1;
    reg          column_q2;
    reg          bias_q2;
    reg          head_bias_q2;
    reg          head_weight_q2;
    reg  [16:0]  tag_q2;
    reg          column_q3;
    reg          bias_q3;
    reg          head_bias_q3;
    reg          head_weight_q3;
    reg  [16:0]  tag_q3;

    wire [16:0]  issue_tag = {issue_group, issue_sum_u, issue_sum_s, issue_last, issue_first, issue_message, issue_index};

    always @(posedge clk) begin
        if (reset) begin
            column_q1      <= 1'b0;
            bias_q1        <= 1'b0;
            head_bias_q1   <= 1'b0;
            head_weight_q1 <= 1'b0;
            column_q2      <= 1'b0;
            bias_q2        <= 1'b0;
            head_bias_q2   <= 1'b0;
            head_weight_q2 <= 1'b0;
            column_q3      <= 1'b0;
            bias_q3        <= 1'b0;
            head_bias_q3   <= 1'b0;
            head_weight_q3 <= 1'b0;
        end else begin
            column_q1      <= issue_column;
            bias_q1        <= issue_bias;
            head_bias_q1   <= issue_head_bias;
            head_weight_q1 <= issue_head_weight;
            column_q2      <= column_q1;
            bias_q2        <= bias_q1;
            head_bias_q2   <= head_bias_q1;
            head_weight_q2 <= head_weight_q1;
            column_q3      <= column_q2;
            bias_q3        <= bias_q2;
            head_bias_q3   <= head_bias_q2;
            head_weight_q3 <= head_weight_q2;
        end
    end

    always @(posedge clk) begin
        tag_q1 <= issue_tag;
        tag_q2 <= tag_q1;
        tag_q3 <= tag_q2;
    end

    wire [4:0]   index_q3   = tag_q3[4:0];
    wire         message_q3 = tag_q3[5];
    wire [10:0]  late_q3    = tag_q3[16:6];

    // ------------------------------------------------------------------------------
    // Control pipeline, stages 4 to 8 (broadcast, MAC, requantization)
    // ------------------------------------------------------------------------------

    // The late tag holds {group, sum_u, sum_s, last, first}, and drops first
    // after stage 5.
    reg          column_q4;
    reg          head_bias_q4;
    reg          head_weight_q4;
    reg  [10:0]  late_q4;
    reg          column_q5;
    reg  [10:0]  late_q5;
    reg          column_q6;
    reg  [10:1]  late_q6;
    reg          column_q7;
    reg  [10:1]  late_q7;
    reg          projection_q8;
    reg          update_q8;
    reg  [6:0]   group_q8;

    always @(posedge clk) begin
        if (reset) begin
            column_q4      <= 1'b0;
            head_bias_q4   <= 1'b0;
            head_weight_q4 <= 1'b0;
            column_q5      <= 1'b0;
            column_q6      <= 1'b0;
            column_q7      <= 1'b0;
            projection_q8  <= 1'b0;
            update_q8      <= 1'b0;
        end else begin
            column_q4      <= column_q3;
            head_bias_q4   <= head_bias_q3;
            head_weight_q4 <= head_weight_q3;
            column_q5      <= column_q4;
            column_q6      <= column_q5;
            column_q7      <= column_q6;
            projection_q8  <= column_q7 & late_q7[1] & ~late_q7[2] & ~late_q7[3];
            update_q8      <= column_q7 & late_q7[1] & late_q7[3];
        end
    end

    always @(posedge clk) begin
        late_q4  <= late_q3;
        late_q5  <= late_q4;
        late_q6  <= late_q5[10:1];
        late_q7  <= late_q6;
        group_q8 <= late_q7[10:4];
    end

    // ------------------------------------------------------------------------------
    // Bias registers
    // ------------------------------------------------------------------------------

    wire         bias_word_0 = bias_q3 & (index_q3[1:0] == 2'd0);
    wire         bias_word_1 = bias_q3 & (index_q3[1:0] == 2'd1);
    wire         bias_word_2 = bias_q3 & (index_q3[1:0] == 2'd2);
    wire         bias_word_3 = bias_q3 & (index_q3[1:0] == 2'd3);
    wire         bias_clk_0;
    wire         bias_clk_1;
    wire         bias_clk_2;
    wire         bias_clk_3;
    reg  [127:0] bias_s_low_q;
    reg  [127:0] bias_s_high_q;
    reg  [127:0] bias_u_low_q;
    reg  [127:0] bias_u_high_q;

    clock_gate u_gate_bias_0 (
        .clk         (clk),
        .reset       (reset),
        .enable      (bias_word_0),
        .test_enable (scan_en),
        .gated_clk   (bias_clk_0)
    );

    clock_gate u_gate_bias_1 (
        .clk         (clk),
        .reset       (reset),
        .enable      (bias_word_1),
        .test_enable (scan_en),
        .gated_clk   (bias_clk_1)
    );

    clock_gate u_gate_bias_2 (
        .clk         (clk),
        .reset       (reset),
        .enable      (bias_word_2),
        .test_enable (scan_en),
        .gated_clk   (bias_clk_2)
    );

    clock_gate u_gate_bias_3 (
        .clk         (clk),
        .reset       (reset),
        .enable      (bias_word_3),
        .test_enable (scan_en),
        .gated_clk   (bias_clk_3)
    );

    always @(posedge bias_clk_0) begin
        bias_s_low_q <= wgt_rdata;
    end

    always @(posedge bias_clk_1) begin
        bias_s_high_q <= wgt_rdata;
    end

    always @(posedge bias_clk_2) begin
        bias_u_low_q <= wgt_rdata;
    end

    always @(posedge bias_clk_3) begin
        bias_u_high_q <= wgt_rdata;
    end

    wire [255:0] bias_s = {bias_s_high_q, bias_s_low_q};
    wire [255:0] bias_u = {bias_u_high_q, bias_u_low_q};

    // ------------------------------------------------------------------------------
    // West register
    // ------------------------------------------------------------------------------

    wire         west_clk;
    reg  [127:0] west_q;

    clock_gate u_gate_west (
        .clk         (clk),
        .reset       (reset),
        .enable      (column_q3 | head_bias_q3 | head_weight_q3),
        .test_enable (scan_en),
        .gated_clk   (west_clk)
    );

    always @(posedge west_clk) begin
        west_q <= wgt_rdata;
    end

    // ------------------------------------------------------------------------------
    // Column registers at the lane strips
    // ------------------------------------------------------------------------------

    wire         column_clk;
    wire         control_clk;

    clock_gate u_gate_column (
        .clk         (clk),
        .reset       (reset),
        .enable      (column_q4),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    clock_gate u_gate_control (
        .clk         (clk),
        .reset       (reset),
        .enable      (column_q5),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Each channel column has its own weight and start register, and a first
    // flag for each lane, so that one register drives only the accumulator
    // selects of one column of one lane. A sum starts from its bias plus the
    // rounding constant of its shift.
    genvar c;
    genvar k;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_column
            reg  [7:0]   weight_q;
            reg  [LANES-1:0] first_q;
            reg  [21:0]  start_q;
            wire [15:0]  bias_s_word = bias_s[16*c+15:16*c];
            wire [15:0]  bias_u_word = bias_u[16*c+15:16*c];
            wire [21:0]  start_s     = {{6{bias_s_word[15]}}, bias_s_word} + round_s;
            wire [21:0]  start_u     = {{6{bias_u_word[15]}}, bias_u_word} + round_u;

            always @(posedge column_clk) begin
                weight_q <= west_q[8*c+7:8*c];
            end

            always @(posedge control_clk) begin
                first_q <= {LANES{late_q5[0]}};
                if (late_q5[3]) begin
                    start_q <= start_u;
                end else if (late_q5[2]) begin
                    start_q <= start_s;
                end else begin
                    start_q <= round_n;
                end
            end

            assign column_weight[8*c+7:8*c]   = weight_q;
            for (k = 0; k < LANES; k = k + 1) begin : g_lane
                assign column_first[16*k+c] = first_q[k];
            end
            assign column_start[22*c+21:22*c] = start_q;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Requantization control
    // ------------------------------------------------------------------------------

    // A sum is final in the accumulators at stage 7, and a message sum in the
    // cycle after the gather's done. The control is registered the cycle
    // before, once per channel column, so that the shift selects of the
    // requantizers fan out from nearby registers.
    wire         finish_sum     = column_q6 & late_q6[1];
    wire         finish_load    = finish_sum | gather_done;
    wire [4:0]   finish_shift   = gather_done ? shift_m : (late_q6[3] ? shift_u : (late_q6[2] ? shift_s : shift_n));
    wire         finish_narrow  = gather_done | late_q6[3];
    wire         finish_clk;
    reg          finish_q;

    clock_gate u_gate_finish (
        .clk         (clk),
        .reset       (reset),
        .enable      (finish_load),
        .test_enable (scan_en),
        .gated_clk   (finish_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            finish_q <= 1'b0;
        end else begin
            finish_q <= finish_load;
        end
    end

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_finish
            reg          message_q;
            reg          narrow_q;
            reg  [4:0]   shift_q;

            always @(posedge finish_clk) begin
                message_q <= gather_done;
                narrow_q  <= finish_narrow;
                shift_q   <= finish_shift;
            end

            assign result_message[c]       = message_q;
            assign result_narrow[c]        = narrow_q;
            assign result_shift[5*c+4:5*c] = shift_q;
        end
    endgenerate

    assign result_load = finish_q;

    // ------------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------------

    assign operand_active    = column_q3 | column_q4 | column_q5;
    assign select_index      = index_q3[3:0];
    assign select_message    = message_q3;
    assign accumulate_enable = column_q6;

    assign projection_ready  = projection_q8;
    assign update_ready      = update_q8;
    assign result_group      = group_q8;

    // ------------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------------

    assign readout_step      = head_weight_q3;
    assign readout_max       = index_q3[4];
    assign head_word         = west_q[31:0];
    assign head_bias_load    = head_bias_q4;
    assign head_product      = head_weight_q4;
    assign head_first        = late_q4[0];
    assign head_last         = late_q4[1];

endmodule
