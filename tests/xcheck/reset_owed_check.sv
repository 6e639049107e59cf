// ==============================================================================
// reset_owed_check.sv
// Output transfers around each reset, by cycle
// ==============================================================================

// Cycles are numbered as the testbench numbers them, whose count has already
// moved on at the rising edge that ends a cycle. For every reset the check
// prints the cycle of each output transfer from 4 cycles before rst_n falls
// to the end of the map clear, relative to the fall, and the cycle at which
// the last input beat before the fall releases its decision. A beat 1 that
// transfers after the map clear still counts when it is the first transfer
// after the reset.
module reset_owed_check #(
    parameter LATENCY   = 12000,
    parameter MAP_CLEAR = 256
) (
    input clk,
    input rst_n,
    input s_axis_tvalid,
    input s_axis_tready,
    input s_axis_tlast,
    input m_axis_tvalid,
    input m_axis_tready,
    input m_axis_tlast,
    input integer cycle,
    input integer reset_fall,
    input integer reset_rise
);

    integer now;
    integer last_input;
    integer fall_seen;
    integer ready_low;
    bit     first_after;

    // Edge sampling
    clocking edge_sample @(posedge clk);
        input s_axis_tvalid, s_axis_tready, s_axis_tlast;
        input m_axis_tvalid, m_axis_tready, m_axis_tlast;
    endclocking

    initial begin
        last_input = -1000000;
        fall_seen = -1;
        ready_low = 0;
        first_after = 1'b0;
    end

    always @(edge_sample) begin
        now = cycle - 1;
        if (reset_fall >= 0 && reset_fall != fall_seen) begin
            fall_seen = reset_fall;
            ready_low = 0;
            first_after = 1'b1;
            $display("reset owed: reset at %0d for %0d cycles, last input beat releases at %+0d",
                     reset_fall, reset_rise - reset_fall, last_input + LATENCY - reset_fall);
        end

        // Ready through the internal reset's start
        if (fall_seen >= 0 && now >= fall_seen - 4 && now <= fall_seen + 3 &&
            edge_sample.m_axis_tready !== 1'b1)
            ready_low++;
        if (fall_seen >= 0 && now == fall_seen + 3)
            $display("reset owed: reset at %0d, m_axis_tready %s from %+0d to %+0d", fall_seen,
                     ready_low == 0 ? "high" : "low at times", -4, 3);

        if (edge_sample.m_axis_tvalid === 1'b1 && edge_sample.m_axis_tready === 1'b1 &&
            fall_seen >= 0 && now >= fall_seen - 4 &&
            (now <= reset_rise + 3 + MAP_CLEAR || (first_after && edge_sample.m_axis_tlast === 1'b1)))
            $display("reset owed: reset at %0d, beat %0d transferred at %+0d, map clear ends at %+0d",
                     fall_seen, edge_sample.m_axis_tlast === 1'b1, now - fall_seen,
                     reset_rise + 3 + MAP_CLEAR - fall_seen);
        if (edge_sample.m_axis_tvalid === 1'b1 && edge_sample.m_axis_tready === 1'b1 &&
            now > fall_seen + 3)
            first_after = 1'b0;

        if (edge_sample.s_axis_tvalid === 1'b1 && edge_sample.s_axis_tready === 1'b1 &&
            edge_sample.s_axis_tlast === 1'b1)
            last_input = now;
    end

endmodule

bind ibiza_gnn_tb reset_owed_check #(
    .LATENCY (LATENCY)
) u_reset_owed_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .cycle         (cycle),
    .reset_fall    (reset_fall),
    .reset_rise    (reset_rise)
);
