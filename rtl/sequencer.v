// ==============================================================================
// sequencer.v
// Layer, phase and group schedule of the core
// ==============================================================================

module sequencer #(
    parameter LANES = 3
) (
    input                      clk,
    input                      reset,
    input                      scan_en,

    // Event start
    input                      event_valid,
    input                      event_copy,
    input      [7:0]           event_nodes,
    input                      event_set,
    input                      event_configured,
    output                     event_ready,
    input      [1:0]           lists_ready,
    input      [90:0]          cfg_set0,
    input      [90:0]          cfg_set1,

    // Ownership
    output                     core_admit,
    output                     core_active,
    output                     core_copy,
    output                     core_set,

    // Feature and neighbor ports
    output reg                 feat_ce,
    output reg                 feat_we,
    output reg [7:0]           feat_addr,
    output reg [127:0]         feat_wdata,
    output reg                 nbr_ce,
    output reg [6:0]           nbr_addr,

    // Weight issue
    output reg                 issue_column,
    output reg                 issue_bias,
    output reg                 issue_head_bias,
    output reg                 issue_head_weight,
    output reg [7:0]           issue_address,
    output reg [4:0]           issue_index,
    output reg                 issue_message,
    output reg                 issue_first,
    output reg                 issue_last,
    output reg                 issue_sum_s,
    output reg                 issue_sum_u,
    output     [6:0]           issue_group,

    // Settings of the event and layer
    output reg [4:0]           shift_n,
    output reg [4:0]           shift_s,
    output reg [4:0]           shift_m,
    output reg [4:0]           shift_u,
    output reg [4:0]           shift_pool,
    output reg [4:0]           shift_out,
    output reg [15:0]          threshold,
    output reg [21:0]          round_n,
    output reg [21:0]          round_s,
    output reg [21:0]          round_u,
    output reg [19:0]          round_m,
    output     [1:0]           bank_region,
    output     [7:0]           node_count,

    // Lanes
    output     [LANES-1:0]     feature_load,
    output                     feature_swap,
    input      [256*LANES-1:0] lane_result,
    input                      update_ready,
    input      [6:0]           update_group,

    // Gather
    output     [LANES-1:0]     list_load,
    output                     list_keep,
    output reg                 gather_start,
    output                     gather_clear,
    input                      gather_done,

    // Pool and output head
    output reg                 pool_clear,
    output reg                 pool_take,
    output                     head_zero,
    input                      result_valid,
    output     [15:0]          result_cycles
);

    `include "ibiza_gnn_defs.vh"

    // ------------------------------------------------------------------------------
    // States and schedule
    // ------------------------------------------------------------------------------

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] A_PREFETCH = 4'd1;
    localparam [3:0] A_GROUP    = 4'd2;
    localparam [3:0] A_DRAIN    = 4'd3;
    localparam [3:0] B_LISTS    = 4'd4;
    localparam [3:0] B_GROUP    = 4'd5;
    localparam [3:0] B_MESSAGE  = 4'd6;
    localparam [3:0] B_DRAIN    = 4'd7;
    localparam [3:0] READOUT    = 4'd8;
    localparam [3:0] ZERO       = 4'd9;
    localparam [3:0] FINISH     = 4'd10;

    // A column issued in cycle c is in the lane result register from cycle
    // c + 8. The own term s of a group is there from its phase-B cycle 23, which
    // the first gather word, requested in cycle 19, meets at its accumulate.
    // The m columns wait for the gather's done, which comes with the group's
    // last accumulate, so M = max(34, t_last + 4). A 15-request group in one
    // bank (t_last = 33) stalls 3 cycles.
    localparam [5:0] GATHER_REQUEST = 6'd19;
    localparam [5:0] MESSAGE_FIRST  = 6'd34;
    localparam [5:0] PREFETCH_B     = 6'd20;

    // The lanes take a group's features at the end of its cycle 2, when the
    // last column of the group before has selected its operand.
    localparam [5:0] SWAP           = 6'd2;

    // Prefetch: LANES reads, a 3-cycle port and the load into the lane, done
    // by the swap of the first group. Phase B's first group is read during the
    // phase A drain, which writes only the banks.
    // Drains: the result register, then the bank wrapper (phase A), or the
    // feature write-out, its port register and the wrapper (phase B).
    localparam [7:0]  LANE_COUNT    = LANES[7:0];
    localparam [5:0]  PREFETCH_LAST = LANE_COUNT[5:0] + 6'd1;
    localparam [5:0]  DRAIN_A_LAST  = 6'd8;
    localparam [5:0]  DRAIN_B_LAST  = LANE_COUNT[5:0] + 6'd8;

    // ADMIT_AFTER is 7,040 or more for LANES 2 to 5, and the limit is held at
    // one cycle or more for any other lane count.
    localparam integer ADMIT_WIDE   = (ADMIT_AFTER < 1) ? 1 : ADMIT_AFTER;
    localparam [15:0] ADMIT_LIMIT   = ADMIT_WIDE[15:0];

    // ------------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------------

    reg  [3:0]   state_q;
    reg  [1:0]   layer_q;
    reg  [6:0]   group_q;
    reg  [5:0]   count_q;
    reg          done_seen_q;
    reg          copy_q;
    reg          set_q;
    reg  [7:0]   nodes_q;

    wire         take        = (state_q == IDLE) & event_valid;
    wire [7:0]   base        = group_q * LANE_COUNT;
    wire [7:0]   next_base   = base + LANE_COUNT;
    wire         next_group  = next_base < nodes_q;
    wire         read_region = (layer_q == 2'd1);
    wire [7:0]   layer_base  = {layer_q, 6'd0};
    wire         message_ready = gather_done | done_seen_q;

    // ------------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            layer_q <= 2'd0;
            group_q <= 7'd0;
            count_q <= 6'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    layer_q <= 2'd0;
                    group_q <= 7'd0;
                    count_q <= 6'd0;
                    if (event_valid) begin
                        if (!event_configured) begin
                            state_q <= ZERO;
                        end else if (event_nodes == 8'd0) begin
                            state_q <= READOUT;
                        end else begin
                            state_q <= A_PREFETCH;
                        end
                    end
                end

                A_PREFETCH: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == PREFETCH_LAST) begin
                        count_q <= 6'd0;
                        state_q <= A_GROUP;
                    end
                end

                A_GROUP: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd15) begin
                        count_q <= 6'd0;
                        if (next_group) begin
                            group_q <= group_q + 7'd1;
                        end else begin
                            state_q <= A_DRAIN;
                        end
                    end
                end

                A_DRAIN: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == DRAIN_A_LAST) begin
                        count_q <= 6'd0;
                        group_q <= 7'd0;
                        if (layer_q == 2'd0 && !lists_ready[copy_q]) begin
                            state_q <= B_LISTS;
                        end else begin
                            state_q <= B_GROUP;
                        end
                    end
                end

                B_LISTS: begin
                    if (lists_ready[copy_q]) begin
                        state_q <= B_GROUP;
                    end
                end

                B_GROUP: begin
                    if (count_q != MESSAGE_FIRST) begin
                        count_q <= count_q + 6'd1;
                    end else if (message_ready) begin
                        count_q <= 6'd1;
                        state_q <= B_MESSAGE;
                    end
                end

                B_MESSAGE: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd15) begin
                        count_q <= 6'd0;
                        if (next_group) begin
                            group_q <= group_q + 7'd1;
                            state_q <= B_GROUP;
                        end else begin
                            state_q <= B_DRAIN;
                        end
                    end
                end

                B_DRAIN: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == DRAIN_B_LAST) begin
                        count_q <= 6'd0;
                        group_q <= 7'd0;
                        if (layer_q == 2'd2) begin
                            state_q <= READOUT;
                        end else begin
                            layer_q <= layer_q + 2'd1;
                            state_q <= A_PREFETCH;
                        end
                    end
                end

                READOUT: begin
                    count_q <= count_q + 6'd1;
                    if (count_q == 6'd32) begin
                        state_q <= FINISH;
                    end
                end

                ZERO: begin
                    state_q <= FINISH;
                end

                FINISH: begin
                    if (result_valid) begin
                        state_q <= IDLE;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            copy_q  <= 1'b0;
            set_q   <= 1'b0;
            nodes_q <= 8'd0;
        end else if (take) begin
            copy_q  <= event_copy;
            set_q   <= event_set;
            nodes_q <= event_nodes;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done_seen_q <= 1'b0;
        end else if (gather_done) begin
            done_seen_q <= 1'b1;
        end else if (gather_clear) begin
            done_seen_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------------

    // The settings follow the event's set and layer while the core is idle,
    // prefetches a layer or reads out, and hold in between.
    wire         settings_clk;
    wire [90:0]  cfg         = set_q ? cfg_set1 : cfg_set0;
    wire         settings_on = (state_q == IDLE) | (state_q == A_PREFETCH) | (state_q == READOUT);

    clock_gate u_gate_settings (
        .clk         (clk),
        .reset       (reset),
        .enable      (settings_on),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        shift_n    <= cfg[CFG_LAYER + CFG_LAYER_STEP * layer_q +: 5];
        shift_s    <= cfg[CFG_LAYER + 5 + CFG_LAYER_STEP * layer_q +: 5];
        shift_m    <= cfg[CFG_LAYER + 10 + CFG_LAYER_STEP * layer_q +: 5];
        shift_u    <= cfg[CFG_LAYER + 15 + CFG_LAYER_STEP * layer_q +: 5];
        shift_pool <= cfg[CFG_POOL +: 5];
        shift_out  <= cfg[CFG_OUT +: 5];
        threshold  <= cfg[CFG_THRESHOLD +: 16];
    end

    // The lane sums start from the rounding constant 2^(s-1) of their shift, so
    // that the lanes only shift and saturate. A shift beyond the width of a sum
    // gives 0 for every sum, which a constant of 2^20 (2^19 for the gathers)
    // keeps.
    function [21:0] rounding;
        input [4:0] shift;
        begin
            if (shift == 5'd0) begin
                rounding = 22'd0;
            end else if (shift > 5'd21) begin
                rounding = 22'd1 << 20;
            end else begin
                rounding = 22'd1 << (shift - 5'd1);
            end
        end
    endfunction

    wire [4:0]   gather_shift = (shift_m > 5'd20) ? 5'd20 : shift_m;

    always @(posedge settings_clk) begin
        round_n <= rounding(shift_n);
        round_s <= rounding(shift_s);
        round_u <= rounding(shift_u);
        round_m <= (shift_m == 5'd0) ? 20'd0 : (20'd1 << (gather_shift - 5'd1));
    end

    // ------------------------------------------------------------------------------
    // Weight issue
    // ------------------------------------------------------------------------------

    always @* begin
        issue_column      = 1'b0;
        issue_bias        = 1'b0;
        issue_head_bias   = 1'b0;
        issue_head_weight = 1'b0;
        issue_address     = 8'd0;
        issue_index       = {1'b0, count_q[3:0]};
        issue_message     = 1'b0;
        issue_first       = 1'b0;
        issue_last        = 1'b0;
        issue_sum_s       = 1'b0;
        issue_sum_u       = 1'b0;
        case (state_q)
            A_PREFETCH: begin
                issue_bias    = (count_q < 6'd4);
                issue_address = 8'd192 + {4'd0, layer_q, 2'd0} + {2'd0, count_q};
            end

            A_GROUP: begin
                issue_column  = 1'b1;
                issue_address = layer_base + {2'd0, count_q};
                issue_first   = (count_q == 6'd0);
                issue_last    = (count_q == 6'd15);
            end

            B_GROUP: begin
                if (count_q < 6'd16) begin
                    issue_column  = 1'b1;
                    issue_address = layer_base + 8'd16 + {2'd0, count_q};
                    issue_first   = (count_q == 6'd0);
                    issue_last    = (count_q == 6'd15);
                    issue_sum_s   = 1'b1;
                end else if (count_q < 6'd32) begin
                    issue_column  = 1'b1;
                    issue_address = layer_base + 8'd16 + {2'd0, count_q};
                    issue_first   = (count_q == 6'd16);
                    issue_sum_u   = 1'b1;
                end else if (count_q == MESSAGE_FIRST && message_ready) begin
                    issue_column  = 1'b1;
                    issue_address = layer_base + 8'd48;
                    issue_index   = 5'd0;
                    issue_message = 1'b1;
                    issue_sum_u   = 1'b1;
                end
            end

            B_MESSAGE: begin
                issue_column  = 1'b1;
                issue_address = layer_base + 8'd48 + {2'd0, count_q};
                issue_message = 1'b1;
                issue_last    = (count_q == 6'd15);
                issue_sum_u   = 1'b1;
            end

            READOUT: begin
                issue_head_bias   = (count_q == 6'd0);
                issue_head_weight = (count_q != 6'd0);
                issue_address     = (count_q == 6'd0) ? 8'd236 : 8'd203 + {2'd0, count_q};
                issue_index       = count_q[4:0] - 5'd1;
                issue_first       = (count_q == 6'd1);
                issue_last        = (count_q == 6'd32);
            end

            default: begin
                issue_column = 1'b0;
            end
        endcase
    end

    assign issue_group = group_q;

    // ------------------------------------------------------------------------------
    // Feature reads
    // ------------------------------------------------------------------------------

    // Each group's features are read during the group before it and swapped
    // into the lanes at the group's cycle 2.
    reg          read_request;
    reg  [2:0]   read_lane;
    reg  [7:0]   read_base;

    always @* begin
        read_request = 1'b0;
        read_lane    = 3'd0;
        read_base    = next_base;
        case (state_q)
            A_PREFETCH, A_DRAIN: begin
                read_request = (count_q < LANE_COUNT[5:0]);
                read_lane    = count_q[2:0];
                read_base    = 8'd0;
            end

            A_GROUP: begin
                read_request = next_group & (count_q >= 6'd1) & (count_q <= LANE_COUNT[5:0]);
                read_lane    = count_q[2:0] - 3'd1;
            end

            B_GROUP: begin
                read_request = next_group & (count_q >= PREFETCH_B) & (count_q < PREFETCH_B + LANE_COUNT[5:0]);
                read_lane    = count_q[2:0] - PREFETCH_B[2:0];
            end

            default: begin
                read_request = 1'b0;
            end
        endcase
    end

    wire [7:0]   read_node  = read_base + {5'd0, read_lane};
    wire         read_valid = read_request & (read_node < nodes_q);

    // ------------------------------------------------------------------------------
    // Update write-out
    // ------------------------------------------------------------------------------

    // The updates of a group leave one lane a cycle from the cycle in which
    // they enter the result registers.
    reg          writeout_active_q;
    reg  [2:0]   writeout_lane_q;
    reg  [6:0]   writeout_group_q;
    reg  [127:0] update_word;
    integer      channel;

    wire         writeout_now   = update_ready | writeout_active_q;
    wire [2:0]   writeout_lane  = update_ready ? 3'd0 : writeout_lane_q;
    wire [6:0]   writeout_group = update_ready ? update_group : writeout_group_q;
    wire [7:0]   writeout_node  = writeout_group * LANE_COUNT + {5'd0, writeout_lane};
    wire         writeout_valid = writeout_now & (writeout_node < nodes_q);

    always @* begin
        for (channel = 0; channel < 16; channel = channel + 1) begin
            update_word[8*channel +: 8] = lane_result[256*writeout_lane + 16*channel +: 8];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            writeout_active_q <= 1'b0;
        end else begin
            writeout_active_q <= writeout_now & (writeout_lane != LANE_COUNT[2:0] - 3'd1);
        end
    end

    always @(posedge clk) begin
        writeout_lane_q  <= writeout_lane + 3'd1;
        writeout_group_q <= writeout_group;
    end

    // ------------------------------------------------------------------------------
    // Feature port
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            feat_ce   <= 1'b0;
            feat_we   <= 1'b0;
            pool_take <= 1'b0;
        end else begin
            feat_ce   <= writeout_valid | read_valid;
            feat_we   <= writeout_valid;
            pool_take <= writeout_valid & (layer_q == 2'd2);
        end
    end

    wire         update_clk;

    clock_gate u_gate_update (
        .clk         (clk),
        .reset       (reset),
        .enable      (writeout_now),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge clk) begin
        feat_addr <= writeout_now ? {~read_region, writeout_node[6:0]} : {read_region, read_node[6:0]};
    end

    always @(posedge update_clk) begin
        feat_wdata <= update_word;
    end

    // Read data returns three cycles after the port register.
    reg  [3:0]   read_valid_q;
    reg  [11:0]  read_lane_q;

    always @(posedge clk) begin
        if (reset) begin
            read_valid_q <= 4'd0;
        end else begin
            read_valid_q <= {read_valid_q[2:0], read_valid};
        end
    end

    always @(posedge clk) begin
        read_lane_q <= {read_lane_q[8:0], read_lane};
    end

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_feature_load
            assign feature_load[k] = read_valid_q[3] & (read_lane_q[11:9] == k);
        end
    endgenerate

    assign feature_swap = ((state_q == A_GROUP) | (state_q == B_GROUP)) & (count_q == SWAP);

    // ------------------------------------------------------------------------------
    // Neighbor lists and gather
    // ------------------------------------------------------------------------------

    // Every lane of a group takes a list word, and a lane past the last node
    // takes an empty one.
    wire         list_request = (state_q == B_GROUP) & (count_q < LANE_COUNT[5:0]);
    wire [7:0]   list_node    = base + {2'd0, count_q};
    wire         list_valid   = list_request & (list_node < nodes_q);
    reg  [3:0]   list_request_q;
    reg  [3:0]   list_valid_q;
    reg  [11:0]  list_lane_q;

    always @(posedge clk) begin
        if (reset) begin
            nbr_ce         <= 1'b0;
            list_request_q <= 4'd0;
            gather_start   <= 1'b0;
        end else begin
            nbr_ce         <= list_valid;
            list_request_q <= {list_request_q[2:0], list_request};
            gather_start   <= (state_q == B_GROUP) & (count_q == GATHER_REQUEST - 6'd1);
        end
    end

    always @(posedge clk) begin
        nbr_addr     <= list_node[6:0];
        list_valid_q <= {list_valid_q[2:0], list_valid};
        list_lane_q  <= {list_lane_q[8:0], count_q[2:0]};
    end

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_list_load
            assign list_load[k] = list_request_q[3] & (list_lane_q[11:9] == k);
        end
    endgenerate

    assign list_keep    = list_valid_q[3];
    assign gather_clear = (state_q == B_GROUP) & (count_q == 6'd0);
    assign bank_region  = layer_q;
    assign node_count   = nodes_q;

    // ------------------------------------------------------------------------------
    // Compute cycles and admission
    // ------------------------------------------------------------------------------

    // The count starts with the first column, or with the readout of an event
    // without nodes, or with the take of an unconfigured event.
    reg  [15:0]  cycles_q;
    reg          counting_q;

    wire         first_column  = (state_q == A_GROUP) & (layer_q == 2'd0) & (group_q == 7'd0) & (count_q == 6'd0);
    wire         first_readout = (state_q == READOUT) & (count_q == 6'd0) & (nodes_q == 8'd0);
    wire         start_compute = first_column | first_readout | (take & ~event_configured);

    always @(posedge clk) begin
        if (reset) begin
            cycles_q     <= 16'd0;
            counting_q   <= 1'b0;
            pool_clear   <= 1'b0;
        end else begin
            pool_clear   <= take;
            if (start_compute) begin
                cycles_q   <= 16'd1;
                counting_q <= 1'b1;
            end else if (result_valid) begin
                counting_q <= 1'b0;
            end else if (counting_q && cycles_q != 16'hffff) begin
                cycles_q   <= cycles_q + 16'd1;
            end
        end
    end

    assign result_cycles = cycles_q;
    assign event_ready   = (state_q == IDLE);
    assign core_admit    = (state_q == IDLE) | (counting_q & (cycles_q >= ADMIT_LIMIT));
    assign core_active   = (state_q != IDLE);
    assign core_copy     = copy_q;
    assign core_set      = set_q;
    assign head_zero     = (state_q == ZERO);

endmodule
