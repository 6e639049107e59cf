// ==============================================================================
// gather_arbiter.v
// Bank arbitration with same-node merge
// ==============================================================================

module gather_arbiter #(
    parameter LANES = 3
) (
    input                    clk,
    input                    reset,

    // Neighbor lists
    input      [63:0]        list_word,
    input      [LANES-1:0]   list_load,
    input                    list_keep,
    input                    gather_start,
    input      [1:0]         region,

    // Bank reads, into the wrapper address registers
    output reg [7:0]         read_ce,
    output reg [47:0]        read_addr,

    // Stage 1
    output reg [LANES-1:0]   grant_q,
    output reg [3*LANES-1:0] grant_bank_q,
    output reg               last_q
);

    // ------------------------------------------------------------------------------
    // Request registers per lane
    // ------------------------------------------------------------------------------

    reg                  active_q;
    wire                 presenting = gather_start | active_q;
    wire [7*LANES-1:0]   present_node;
    wire [LANES-1:0]     request;
    wire [LANES-1:0]     remaining;
    reg  [LANES-1:0]     grant;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            reg  [41:0]  slot_q;
            reg  [5:0]   pending_q;
            reg  [6:0]   present_q;
            reg  [5:0]   first_mask;
            reg  [6:0]   second_node;
            reg  [6:0]   loaded_node;
            reg          seen_first;
            reg          seen_second;
            integer      s;
            integer      w;

            // Lowest and second-lowest pending slot
            always @* begin
                first_mask  = 6'd0;
                second_node = 7'd0;
                seen_first  = 1'b0;
                seen_second = 1'b0;
                for (s = 0; s < 6; s = s + 1) begin
                    if (pending_q[s] && !seen_first) begin
                        first_mask[s] = 1'b1;
                        seen_first    = 1'b1;
                    end else if (pending_q[s] && !seen_second) begin
                        second_node   = slot_q[7*s +: 7];
                        seen_second   = 1'b1;
                    end
                end
            end

            // First valid slot of an arriving list
            always @* begin
                loaded_node = 7'd0;
                for (w = 5; w >= 0; w = w - 1) begin
                    if (list_word[8*w+7]) begin
                        loaded_node = list_word[8*w +: 7];
                    end
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    pending_q <= 6'd0;
                end else if (list_load[k]) begin
                    pending_q <= list_keep ? {list_word[47], list_word[39], list_word[31], list_word[23], list_word[15], list_word[7]} : 6'd0;
                end else if (grant[k]) begin
                    pending_q <= pending_q & ~first_mask;
                end
            end

            always @(posedge clk) begin
                if (list_load[k]) begin
                    slot_q    <= {list_word[46:40], list_word[38:32], list_word[30:24], list_word[22:16], list_word[14:8], list_word[6:0]};
                    present_q <= loaded_node;
                end else if (grant[k]) begin
                    present_q <= second_node;
                end
            end

            assign present_node[7*k+6:7*k] = present_q;
            assign request[k]              = presenting & (|pending_q);
            assign remaining[k]            = grant[k] ? (|(pending_q & ~first_mask)) : (|pending_q);
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------------

    // Each bank serves the lowest lane presenting to it, and every other lane
    // presenting the same node takes the same word.
    integer   lane;
    integer   other;
    integer   bank;
    reg       found;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            grant[lane] = 1'b0;
            found       = 1'b0;
            for (other = 0; other <= lane; other = other + 1) begin
                if (!found && request[other] && present_node[7*other +: 3] == present_node[7*lane +: 3]) begin
                    found       = 1'b1;
                    grant[lane] = request[lane] && (present_node[7*other +: 7] == present_node[7*lane +: 7]);
                end
            end
        end
    end

    always @* begin
        read_ce   = 8'd0;
        read_addr = 48'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
                if (request[lane] && present_node[7*lane +: 3] == bank[2:0]) begin
                    read_ce[bank]          = 1'b1;
                    read_addr[6*bank +: 6] = {region, present_node[7*lane+3 +: 4]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------------

    // The group's last grant is marked so that its word can report the end of
    // the gather when it is accumulated.
    wire last_grant = presenting & ~(|remaining);

    always @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
            grant_q  <= {LANES{1'b0}};
            last_q   <= 1'b0;
        end else begin
            active_q <= presenting & ~last_grant;
            grant_q  <= grant;
            last_q   <= last_grant;
        end
    end

    integer bit_index;

    always @(posedge clk) begin
        for (bit_index = 0; bit_index < LANES; bit_index = bit_index + 1) begin
            grant_bank_q[3*bit_index +: 3] <= present_node[7*bit_index +: 3];
        end
    end

endmodule
