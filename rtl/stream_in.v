// ==============================================================================
// stream_in.v
// West stream handshake, packet parsing and admission
// ==============================================================================

module stream_in (
    input             clk,
    input             reset,
    input             port_reset,

    input             s_axis_tvalid,
    output reg        s_axis_tready,
    input      [63:0] s_axis_tdata,
    input             s_axis_tlast,
    input             s_axis_tuser,

    input             clear_done,
    input             header_ok,
    input             queue_full,
    input             core_admit,
    input             config_hold,
    input             config_error,

    output            header_valid,
    output            header_last,
    output     [47:0] header_tag,
    output            header_error,

    output            pixel_valid,
    output            pixel_last,
    output     [39:0] pixel_data,

    output            config_valid,
    output            config_first,
    output            config_last,
    output     [63:0] config_data
);

    // ------------------------------------------------------------------------------
    // Packet states
    // ------------------------------------------------------------------------------

    localparam [2:0] STATE_CLEAR   = 3'd0;
    localparam [2:0] STATE_DISCARD = 3'd1;
    localparam [2:0] STATE_IDLE    = 3'd2;
    localparam [2:0] STATE_EVENT   = 3'd3;
    localparam [2:0] STATE_CONFIG  = 3'd4;

    reg  [63:0] beat_data;
    reg         beat_last;
    reg         beat_user;
    reg         beat_presented;
    reg         beat_taken;
    reg  [2:0]  state;
    reg         error_pending;

    // ------------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------------

    // The port values are sampled every cycle with no logic in front. A beat
    // that was presented and not taken is still presented in this cycle, so
    // the sampled copy lets the first beat of a packet be judged before
    // s_axis_tready rises for it.
    always @(posedge clk) begin
        beat_data <= s_axis_tdata;
        beat_last <= s_axis_tlast;
        beat_user <= s_axis_tuser;
    end

    always @(posedge clk) begin
        if (reset) begin
            beat_presented <= 1'b0;
            beat_taken <= 1'b0;
        end else begin
            beat_presented <= s_axis_tvalid;
            beat_taken <= s_axis_tvalid & s_axis_tready;
        end
    end

    // ------------------------------------------------------------------------------
    // Beat decode
    // ------------------------------------------------------------------------------

    wire first_beat = beat_taken & (state == STATE_IDLE);

    assign header_valid = first_beat & ~beat_user;
    assign header_last  = beat_last;
    assign header_tag   = beat_data[47:0];
    assign header_error = error_pending | config_error;

    assign pixel_valid  = beat_taken & (state == STATE_EVENT);
    assign pixel_last   = beat_last;
    assign pixel_data   = beat_data[39:0];

    assign config_valid = (first_beat & beat_user) | (beat_taken & (state == STATE_CONFIG));
    assign config_first = (state == STATE_IDLE);
    assign config_last  = beat_last;
    assign config_data  = beat_data;

    // ------------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_CLEAR;
        end else begin
            case (state)
                STATE_CLEAR: begin
                    if (clear_done) begin
                        state <= STATE_DISCARD;
                    end
                end
                STATE_IDLE: begin
                    if (beat_taken && !beat_last) begin
                        state <= beat_user ? STATE_CONFIG : STATE_EVENT;
                    end
                end
                default: begin
                    if (beat_taken && beat_last) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------------

    // s_axis_tready is never high in two cycles running, which gives every
    // pixel a free cycle for its map read and keeps it low after each last
    // beat. Inside a packet the high cycles keep the parity of the first beat,
    // so the builder's map reads and writes fall in alternate cycles.
    wire in_packet = (state == STATE_DISCARD) | (state == STATE_EVENT) | (state == STATE_CONFIG);
    wire stays_in_packet = in_packet & ~(beat_taken & beat_last);
    wire opens_packet = first_beat & ~beat_last;
    wire waiting_first = (state == STATE_IDLE) & beat_presented & ~beat_taken;
    wire header_admit = header_ok & ~queue_full & core_admit;
    wire first_admit = beat_user ? ~config_hold : header_admit;
    wire ready_next = stays_in_packet | opens_packet | (waiting_first & first_admit);

    // The port reset clears s_axis_tready one edge ahead of the unit's reset,
    // so that no beat transfers while the logic behind the port is in reset.
    always @(posedge clk) begin
        if (reset | port_reset) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= ready_next & ~s_axis_tready;
        end
    end

    // ------------------------------------------------------------------------------
    // Configuration error, held until the next header
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            error_pending <= 1'b0;
        end else if (header_valid) begin
            error_pending <= 1'b0;
        end else if (config_error) begin
            error_pending <= 1'b1;
        end
    end

endmodule
