// ==============================================================================
// result_queue.v
// Decisions waiting for their release cycle
// ==============================================================================

module result_queue #(
    parameter LANES = 3
) (
    input              clk,
    input              reset,

    input              reserve,
    input      [47:0]  reserve_tag,
    input              reserve_unconfigured,
    input              reserve_error,
    input              reserve_sampled,

    input              tail_valid,
    input              tail_overflow,
    input              tail_dropped,

    input              result_valid,
    input      [15:0]  result_score0,
    input      [15:0]  result_score1,
    input              result_trigger,
    input      [15:0]  result_cycles,

    input              pop,
    output reg         full,

    output     [3:0]   entry_ready,
    output     [3:0]   entry_late,
    output     [255:0] entry_head,
    output     [255:0] entry_scores
);

    /* verilator lint_off UNUSEDPARAM */
`include "ibiza_gnn_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------------
    // Release timing
    // ------------------------------------------------------------------------------

    // The tail arrives five cycles after the last beat. The launch cycle is
    // two before the release: the match is registered, and the output
    // register loads beat 0 at the end of the following cycle.
    localparam        TAIL_DELAY    = 5;
    localparam [15:0] LAUNCH_OFFSET = LATENCY - TAIL_DELAY - 2;
    localparam [2:0]  DEPTH         = QUEUE_DEPTH;

    reg  [15:0] cycle;

    always @(posedge clk) begin
        if (reset) begin
            cycle <= 16'd0;
        end else begin
            cycle <= cycle + 16'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------------

    reg  [1:0] reserve_pointer;
    reg  [1:0] tail_pointer;
    reg  [1:0] result_pointer;
    reg  [1:0] pop_pointer;
    reg  [2:0] occupancy;

    wire [2:0] occupancy_next = occupancy + {2'b00, reserve} - {2'b00, pop};

    always @(posedge clk) begin
        if (reset) begin
            reserve_pointer <= 2'd0;
            tail_pointer <= 2'd0;
            result_pointer <= 2'd0;
            pop_pointer <= 2'd0;
            occupancy <= 3'd0;
            full <= 1'b0;
        end else begin
            reserve_pointer <= reserve_pointer + {1'b0, reserve};
            tail_pointer <= tail_pointer + {1'b0, tail_valid};
            result_pointer <= result_pointer + {1'b0, result_valid};
            pop_pointer <= pop_pointer + {1'b0, pop};
            occupancy <= occupancy_next;
            full <= (occupancy_next == DEPTH);
        end
    end

    // ------------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------------

    reg  [3:0]  tail_seen;
    reg  [3:0]  result_seen;
    reg  [3:0]  launch_hit;
    reg  [3:0]  due;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg  [47:0] tag;
            reg  [3:0]  flags;
            reg  [15:0] launch;
            reg  [15:0] score0;
            reg  [15:0] score1;
            reg         trigger;
            reg         sampled;
            reg  [15:0] cycles;

            wire reserve_here = reserve & (reserve_pointer == e);
            wire tail_here    = tail_valid & (tail_pointer == e);
            wire result_here  = result_valid & (result_pointer == e);
            wire pop_here     = pop & (pop_pointer == e);

            always @(posedge clk) begin
                if (reserve_here) begin
                    tag <= reserve_tag;
                    flags[3:2] <= {reserve_error, reserve_unconfigured};
                    sampled <= reserve_sampled;
                end
                if (tail_here) begin
                    flags[1:0] <= {tail_dropped, tail_overflow};
                    launch <= cycle + LAUNCH_OFFSET;
                end
                // The entry keeps the compare. The trigger table forces the
                // trigger where the entry is read out.
                if (result_here) begin
                    score0 <= result_score0;
                    score1 <= result_score1;
                    trigger <= result_trigger;
                    cycles <= result_cycles;
                end
            end

            always @(posedge clk) begin
                if (reset || pop_here) begin
                    tail_seen[e] <= 1'b0;
                    result_seen[e] <= 1'b0;
                    launch_hit[e] <= 1'b0;
                    due[e] <= 1'b0;
                end else begin
                    if (tail_here) begin
                        tail_seen[e] <= 1'b1;
                    end
                    if (result_here) begin
                        result_seen[e] <= 1'b1;
                    end
                    launch_hit[e] <= tail_seen[e] & ~due[e] & ~launch_hit[e] & (cycle == launch);
                    due[e] <= due[e] | launch_hit[e];
                end
            end

            assign entry_ready[e] = (launch_hit[e] | due[e]) & result_seen[e];
            assign entry_late[e]  = due[e];
            assign entry_head[64*e +: 64] = {11'd0, flags[3:2], 1'b0, flags[1:0], tag};
            // Beat 1: bit 34 is the compare, bit 32 the trigger after the
            // table (sampled, or overflow unless unconfigured, forces it).
            // The flags and the sample bit stay as written until the entry
            // is popped, so the forced trigger is that of the result cycle.
            wire forced = sampled | (flags[0] & ~flags[2]);
            assign entry_scores[64*e +: 64] = {cycles, 13'd0, trigger, sampled, trigger | forced, score1, score0};
        end
    endgenerate

endmodule
