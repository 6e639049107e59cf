// ==============================================================================
// stream_out.v
// East stream handshake and two-beat decisions
// ==============================================================================

module stream_out (
    input              clk,
    input              reset,
    input              port_reset,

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

    // A beat 1 owed across a reset has no entry left behind it, so the next
    // beat is offered from the head entry as at idle.
    reg         closing;

    wire [65:0] idle_beat  = {idle_valid, 1'b0, idle_data};
    wire [65:0] taken_beat = {taken_valid, taken_last, taken_data};
    wire [65:0] offer      = (m_axis_tvalid & ~closing) ? taken_beat : idle_beat;

    // ------------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------------

    wire        leaving     = m_axis_tvalid & m_axis_tlast & m_axis_tready;

    // Reset at the port
    //
    // From the port reset on, the output is quiet except for the beat 1 of a
    // decision whose beat 0 has transferred, which stays presented until it
    // transfers. No decision is presented within LATENCY (at least 7,200)
    // cycles of a reset, so a beat seen before the age counter fills at 4,095
    // is the random state of power-up and is owed nothing.
    localparam AGE_BITS = 12;

    reg  [AGE_BITS-1:0] age;

    wire        aged        = &age;
    wire        clear       = reset | port_reset;
    wire        beat0_out   = m_axis_tvalid & ~m_axis_tlast;
    wire        beat1_out   = m_axis_tvalid & m_axis_tlast;
    wire        owed        = aged & (m_axis_tready ? beat0_out : beat1_out);

    // m_axis_tready arrives late in the cycle, so it only selects between the
    // offered and the present beat, each already cleared where the port reset
    // drops it.
    wire        load_output = m_axis_tready | (~clear & ~m_axis_tvalid);
    wire        keep_taken  = ~clear | (aged & beat0_out);
    wire        keep_held   = ~clear | (aged & beat1_out);

    always @(posedge clk) begin
        if (load_output) begin
            if (keep_taken) begin
                {m_axis_tvalid, m_axis_tlast, m_axis_tdata} <= offer;
            end else begin
                {m_axis_tvalid, m_axis_tlast, m_axis_tdata} <= 66'd0;
            end
        end else begin
            if (keep_held) begin
                {m_axis_tvalid, m_axis_tlast, m_axis_tdata} <= {m_axis_tvalid, m_axis_tlast, m_axis_tdata};
            end else begin
                {m_axis_tvalid, m_axis_tlast, m_axis_tdata} <= 66'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            if (owed) begin
                age <= age;
            end else begin
                age <= {AGE_BITS{1'b0}};
            end
        end else if (!aged) begin
            age <= age + 1'b1;
        end
    end

    // The owed beat 1 leaves without a pop, since the queue has been reset.
    always @(posedge clk) begin
        if (clear) begin
            if (owed) begin
                closing <= 1'b1;
            end else begin
                closing <= 1'b0;
            end
        end else if (leaving) begin
            closing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            pop <= 1'b0;
        end else begin
            if (leaving & ~closing) begin
                head <= head_next;
            end
            pop <= leaving & ~closing;
        end
    end

endmodule
