// ==============================================================================
// stream_out.v
// East stream handshake and two-beat decisions
// ==============================================================================

module stream_out (
    input              clk,
    input              reset,

    output reg         m_axis_tvalid,
    input              m_axis_tready,
    output reg [63:0]  m_axis_tdata,
    output reg         m_axis_tlast,

    input      [3:0]   entry_ready,
    input      [3:0]   entry_late,
    input      [255:0] entry_head,
    input      [255:0] entry_scores,

    output reg         pop
);

    // ------------------------------------------------------------------------------
    // Candidates
    // ------------------------------------------------------------------------------

    // Every candidate comes from registers, so m_axis_tready only selects
    // between holding the output and taking the next beat.
    reg  [1:0]  head;
    wire [1:0]  head_next = head + 2'd1;

    wire        ready_now   = entry_ready[head];
    wire        ready_next  = entry_ready[head_next];
    wire [63:0] head_now    = entry_head[64*head +: 64] | {13'd0, entry_late[head], 50'd0};
    wire [63:0] head_after  = entry_head[64*head_next +: 64] | {13'd0, entry_late[head_next], 50'd0};
    wire [63:0] scores_now  = entry_scores[64*head +: 64];

    // Output idle: beat 0 of the head entry once it is due
    wire        idle_valid  = ready_now;
    wire [63:0] idle_data   = ready_now ? head_now : 64'd0;

    // Output busy and taken: beat 1 after beat 0, else the next decision
    wire        taken_valid = ~m_axis_tlast | ready_next;
    wire        taken_last  = ~m_axis_tlast;
    wire [63:0] taken_data  = ~m_axis_tlast ? scores_now : (ready_next ? head_after : 64'd0);

    // ------------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------------

    wire        leaving = m_axis_tvalid & m_axis_tlast & m_axis_tready;

    always @(posedge clk) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tdata <= 64'd0;
        end else if (!m_axis_tvalid) begin
            m_axis_tvalid <= idle_valid;
            m_axis_tlast <= 1'b0;
            m_axis_tdata <= idle_data;
        end else if (m_axis_tready) begin
            m_axis_tvalid <= taken_valid;
            m_axis_tlast <= taken_last & taken_valid;
            m_axis_tdata <= taken_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            pop <= 1'b0;
        end else begin
            if (leaving) begin
                head <= head_next;
            end
            pop <= leaving;
        end
    end

endmodule
