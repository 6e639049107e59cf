// ==============================================================================
// gnn_core.v
// Compute core: lanes, gather, banks and readout
// ==============================================================================

module gnn_core #(
    parameter LANES = 3
) (
    input              clk,
    input              reset,
    input              scan_en,

    // Event start
    input              event_valid,
    input              event_copy,
    input      [7:0]   event_nodes,
    input              event_set,
    input              event_configured,
    output             event_ready,
    input      [1:0]   lists_ready,
    input      [90:0]  cfg_set0,
    input      [90:0]  cfg_set1,

    // Ownership
    output             core_admit,
    output             core_active,
    output             core_copy,
    output             core_set,

    // Feature memory of core_copy
    output             feat_ce,
    output             feat_we,
    output     [7:0]   feat_addr,
    output     [127:0] feat_wdata,
    input      [127:0] feat_rdata,

    // Neighbor lists of core_copy
    output             nbr_ce,
    output     [6:0]   nbr_addr,
    input      [63:0]  nbr_rdata,

    // Weight memory of core_set
    output             wgt_ce,
    output     [7:0]   wgt_addr,
    input      [127:0] wgt_rdata,

    // Result
    output             result_valid,
    output     [15:0]  result_score0,
    output     [15:0]  result_score1,
    output             result_trigger,
    output     [15:0]  result_cycles
);

    // ------------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------------

    wire                 issue_column;
    wire                 issue_bias;
    wire                 issue_head_bias;
    wire                 issue_head_weight;
    wire [7:0]           issue_address;
    wire [4:0]           issue_index;
    wire                 issue_message;
    wire                 issue_first;
    wire                 issue_last;
    wire                 issue_sum_s;
    wire                 issue_sum_u;
    wire [6:0]           issue_group;

    wire [4:0]           shift_n;
    wire [4:0]           shift_s;
    wire [4:0]           shift_m;
    wire [4:0]           shift_u;
    wire [4:0]           shift_pool;
    wire [4:0]           shift_out;
    wire [15:0]          threshold;
    wire [21:0]          round_n;
    wire [21:0]          round_s;
    wire [21:0]          round_u;
    wire [19:0]          round_m;
    wire [1:0]           bank_region;
    wire [7:0]           node_count;

    wire [127:0]         column_weight;
    wire [351:0]         column_start;
    wire [16*LANES-1:0]  column_first;
    wire                 operand_active;
    wire [3:0]           select_index;
    wire                 select_message;
    wire                 accumulate_enable;
    wire                 result_load;
    wire [15:0]          result_message;
    wire [15:0]          result_narrow;
    wire [79:0]          result_shift;
    wire                 projection_ready;
    wire                 update_ready;
    wire [6:0]           result_group;

    wire                 readout_step;
    wire                 readout_max;
    wire [31:0]          head_word;
    wire                 head_bias_load;
    wire                 head_product;
    wire                 head_first;
    wire                 head_last;
    wire [7:0]           pool_value;
    wire                 pool_clear;
    wire                 pool_take;
    wire                 head_zero;

    wire [LANES-1:0]     feature_load;
    wire                 feature_swap;
    wire [256*LANES-1:0] lane_result;

    wire [LANES-1:0]     list_load;
    wire                 list_keep;
    wire                 gather_start;
    wire                 gather_clear;
    wire                 gather_done;
    wire [320*LANES-1:0] message_sum;

    wire [7:0]           read_ce;
    wire [47:0]          read_addr;
    wire [LANES-1:0]     grant;
    wire [3*LANES-1:0]   grant_bank;
    wire                 grant_last;
    wire [256*LANES-1:0] gather_word;
    wire [LANES-1:0]     gather_valid;
    wire                 gather_last;

    wire [7:0]           bank_ce;
    wire [7:0]           bank_we;
    wire [47:0]          bank_addr;
    wire [2047:0]        bank_wdata;
    wire [2047:0]        bank_rdata;

    // ------------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------------

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .event_valid       (event_valid),
        .event_copy        (event_copy),
        .event_nodes       (event_nodes),
        .event_set         (event_set),
        .event_configured  (event_configured),
        .event_ready       (event_ready),
        .lists_ready       (lists_ready),
        .cfg_set0          (cfg_set0),
        .cfg_set1          (cfg_set1),
        .core_admit        (core_admit),
        .core_active       (core_active),
        .core_copy         (core_copy),
        .core_set          (core_set),
        .feat_ce           (feat_ce),
        .feat_we           (feat_we),
        .feat_addr         (feat_addr),
        .feat_wdata        (feat_wdata),
        .nbr_ce            (nbr_ce),
        .nbr_addr          (nbr_addr),
        .issue_column      (issue_column),
        .issue_bias        (issue_bias),
        .issue_head_bias   (issue_head_bias),
        .issue_head_weight (issue_head_weight),
        .issue_address     (issue_address),
        .issue_index       (issue_index),
        .issue_message     (issue_message),
        .issue_first       (issue_first),
        .issue_last        (issue_last),
        .issue_sum_s       (issue_sum_s),
        .issue_sum_u       (issue_sum_u),
        .issue_group       (issue_group),
        .shift_n           (shift_n),
        .shift_s           (shift_s),
        .shift_m           (shift_m),
        .shift_u           (shift_u),
        .shift_pool        (shift_pool),
        .shift_out         (shift_out),
        .threshold         (threshold),
        .round_n           (round_n),
        .round_s           (round_s),
        .round_u           (round_u),
        .round_m           (round_m),
        .bank_region       (bank_region),
        .node_count        (node_count),
        .feature_load      (feature_load),
        .feature_swap      (feature_swap),
        .lane_result       (lane_result),
        .update_ready      (update_ready),
        .update_group      (result_group),
        .list_load         (list_load),
        .list_keep         (list_keep),
        .gather_start      (gather_start),
        .gather_clear      (gather_clear),
        .gather_done       (gather_done),
        .pool_clear        (pool_clear),
        .pool_take         (pool_take),
        .head_zero         (head_zero),
        .result_valid      (result_valid),
        .result_cycles     (result_cycles)
    );

    // ------------------------------------------------------------------------------
    // Weight broadcast
    // ------------------------------------------------------------------------------

    weight_broadcast #(
        .LANES (LANES)
    ) u_weight_broadcast (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .issue_column      (issue_column),
        .issue_bias        (issue_bias),
        .issue_head_bias   (issue_head_bias),
        .issue_head_weight (issue_head_weight),
        .issue_address     (issue_address),
        .issue_index       (issue_index),
        .issue_message     (issue_message),
        .issue_first       (issue_first),
        .issue_last        (issue_last),
        .issue_sum_s       (issue_sum_s),
        .issue_sum_u       (issue_sum_u),
        .issue_group       (issue_group),
        .wgt_ce            (wgt_ce),
        .wgt_addr          (wgt_addr),
        .wgt_rdata         (wgt_rdata),
        .shift_n           (shift_n),
        .shift_s           (shift_s),
        .shift_m           (shift_m),
        .shift_u           (shift_u),
        .round_n           (round_n),
        .round_s           (round_s),
        .round_u           (round_u),
        .gather_done       (gather_done),
        .column_weight     (column_weight),
        .column_start      (column_start),
        .column_first      (column_first),
        .operand_active    (operand_active),
        .select_index      (select_index),
        .select_message    (select_message),
        .accumulate_enable (accumulate_enable),
        .result_load       (result_load),
        .result_message    (result_message),
        .result_narrow     (result_narrow),
        .result_shift      (result_shift),
        .projection_ready  (projection_ready),
        .update_ready      (update_ready),
        .result_group      (result_group),
        .readout_step      (readout_step),
        .readout_max       (readout_max),
        .head_word         (head_word),
        .head_bias_load    (head_bias_load),
        .head_product      (head_product),
        .head_first        (head_first),
        .head_last         (head_last)
    );

    // ------------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            node_lane u_lane (
                .clk               (clk),
                .reset             (reset),
                .scan_en           (scan_en),
                .column_weight     (column_weight),
                .column_start      (column_start),
                .column_first      (column_first[16*k+15:16*k]),
                .operand_active    (operand_active),
                .select_index      (select_index),
                .select_message    (select_message),
                .accumulate_enable (accumulate_enable),
                .result_load       (result_load),
                .result_message    (result_message),
                .result_narrow     (result_narrow),
                .result_shift      (result_shift),
                .message_sum       (message_sum[320*k+319:320*k]),
                .feature_data      (feat_rdata),
                .feature_load      (feature_load[k]),
                .feature_swap      (feature_swap),
                .result            (lane_result[256*k+255:256*k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------------

    gather_arbiter #(
        .LANES (LANES)
    ) u_gather_arbiter (
        .clk          (clk),
        .reset        (reset),
        .list_word    (nbr_rdata),
        .list_load    (list_load),
        .list_keep    (list_keep),
        .gather_start (gather_start),
        .region       (bank_region),
        .read_ce      (read_ce),
        .read_addr    (read_addr),
        .grant_q      (grant),
        .grant_bank_q (grant_bank),
        .last_q       (grant_last)
    );

    gather_crossbar #(
        .LANES (LANES)
    ) u_gather_crossbar (
        .clk          (clk),
        .reset        (reset),
        .grant        (grant),
        .grant_bank   (grant_bank),
        .grant_last   (grant_last),
        .bank_rdata   (bank_rdata),
        .gather_word  (gather_word),
        .gather_valid (gather_valid),
        .gather_last  (gather_last)
    );

    gather_accumulate #(
        .LANES (LANES)
    ) u_gather_accumulate (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .gather_word  (gather_word),
        .gather_valid (gather_valid),
        .gather_last  (gather_last),
        .own_term     (lane_result),
        .clear        (gather_clear),
        .clear_value  (round_m),
        .message_sum  (message_sum),
        .done         (gather_done)
    );

    // ------------------------------------------------------------------------------
    // Projection banks
    // ------------------------------------------------------------------------------

    bank_write #(
        .LANES (LANES)
    ) u_bank_write (
        .lane_result (lane_result),
        .write       (projection_ready),
        .group       (result_group),
        .node_count  (node_count),
        .region      (bank_region),
        .read_ce     (read_ce),
        .read_addr   (read_addr),
        .bank_ce     (bank_ce),
        .bank_we     (bank_we),
        .bank_addr   (bank_addr),
        .bank_wdata  (bank_wdata)
    );

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire bank_rvalid;

            sram_64x256 u_bank (
                .clk     (clk),
                .reset   (reset),
                .scan_en (scan_en),
                .ce      (bank_ce[b]),
                .we      (bank_we[b]),
                .addr    (bank_addr[6*b+5:6*b]),
                .wdata   (bank_wdata[256*b+255:256*b]),
                .rdata   (bank_rdata[256*b+255:256*b]),
                .rvalid  (bank_rvalid)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------------

    pool u_pool (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .clear      (pool_clear),
        .take       (pool_take),
        .take_word  (feat_wdata),
        .step       (readout_step),
        .step_max   (readout_max),
        .shift_pool (shift_pool),
        .value      (pool_value)
    );

    output_head u_output_head (
        .clk            (clk),
        .reset          (reset),
        .head_word      (head_word),
        .head_bias_load (head_bias_load),
        .head_product   (head_product),
        .head_first     (head_first),
        .head_last      (head_last),
        .pool_value     (pool_value),
        .shift_out      (shift_out),
        .threshold      (threshold),
        .zero_result    (head_zero),
        .result_valid   (result_valid),
        .result_score0  (result_score0),
        .result_score1  (result_score1),
        .result_trigger (result_trigger)
    );

endmodule
