// ==============================================================================
// graph_builder.v
// Pixel map, input features, neighbor lists and map clear
// ==============================================================================

module graph_builder (
    input              clk,
    input              reset,

    input              header_valid,
    input              header_last,
    input              header_set,
    input              header_configured,
    input              pixel_valid,
    input              pixel_last,
    input      [39:0]  pixel_data,
    input      [4:0]   in_shift0,
    input      [4:0]   in_shift1,

    output             header_ok,
    output reg         clear_done,

    output reg         tail_valid,
    output reg         tail_overflow,
    output reg         tail_dropped,

    output reg         event_valid,
    input              event_ready,
    output reg         event_copy,
    output reg [7:0]   event_nodes,
    output reg         event_set,
    output reg         event_configured,
    output reg [1:0]   lists_ready,
    input              result_valid,
    output             result_set,

    output     [1:0]   map_ce,
    output     [1:0]   map_we,
    output     [15:0]  map_addr,
    output     [255:0] map_wdata,
    input      [255:0] map_rdata,

    output     [1:0]   feat_ce,
    output     [1:0]   feat_we,
    output     [15:0]  feat_addr,
    output     [255:0] feat_wdata,

    output     [1:0]   nbr_ce,
    output     [1:0]   nbr_we,
    output     [13:0]  nbr_addr,
    output     [127:0] nbr_wdata,
    input      [23:0]  nbr_position
);

    // ------------------------------------------------------------------------------
    // Copy bookkeeping
    // ------------------------------------------------------------------------------

    reg         next_copy;
    reg         result_copy;
    reg  [1:0]  copy_busy;
    reg  [1:0]  copy_built;
    reg  [1:0]  copy_result;
    reg  [1:0]  copy_set;
    reg  [7:0]  copy_nodes0;
    reg  [7:0]  copy_nodes1;

    // ------------------------------------------------------------------------------
    // Front engine: pixel input, then neighbor build
    // ------------------------------------------------------------------------------

    localparam [1:0] FRONT_IDLE  = 2'd0;
    localparam [1:0] FRONT_INPUT = 2'd1;
    localparam [1:0] FRONT_BUILD = 2'd2;

    reg  [1:0]   front_state;
    reg          front_copy;
    reg          front_set;
    reg          front_configured;
    reg  [4:0]   front_shift;
    reg  [7:0]   node_count;
    reg          flag_overflow;
    reg          flag_dropped;

    assign header_ok  = ~copy_busy[next_copy] & (front_state == FRONT_IDLE) & ~event_valid;
    assign result_set = copy_set[result_copy];

    wire front_input = (front_state == FRONT_INPUT);
    wire front_build = (front_state == FRONT_BUILD);

    wire [127:0] front_map_rdata = front_copy ? map_rdata[255:128] : map_rdata[127:0];
    wire [11:0]  front_position = front_copy ? nbr_position[23:12] : nbr_position[11:0];

    always @(posedge clk) begin
        if (header_valid) begin
            front_copy <= next_copy;
            front_set <= header_set;
            front_configured <= header_configured;
            front_shift <= header_set ? in_shift1 : in_shift0;
        end
    end

    // ------------------------------------------------------------------------------
    // Pixel pipeline
    // ------------------------------------------------------------------------------

    // Stage 0 reads the map word, stage 3 decides the pixel against the read
    // word and writes it back, stage 4 writes the feature and neighbor words.
    reg          valid1;
    reg          last1;
    reg  [5:0]   q1;
    reg  [5:0]   r1;
    reg          in_range1;
    reg  [15:0]  charge1;
    reg  [7:0]   time1;

    reg          valid2;
    reg          last2;
    reg  [5:0]   q2;
    reg  [5:0]   r2;
    reg          in_range2;
    reg  [16:0]  shifted2;
    reg  [7:0]   time2;

    reg          valid3;
    reg          last3;
    reg  [5:0]   q3;
    reg  [5:0]   r3;
    reg          in_range3;
    reg  [7:0]   charge_feature3;
    reg  [7:0]   time3;
    reg          overflow3;
    reg          use_forward3;
    reg          forward_entry3;
    reg  [127:0] insert3;

    reg          store4;
    reg  [6:0]   node4;
    reg  [31:0]  feature4;
    reg  [11:0]  position4;

    reg          forward_valid;
    reg  [7:0]   forward_address;
    reg  [127:0] forward_word;

    wire [7:0] pixel_q = pixel_data[31:24];
    wire [7:0] pixel_r = pixel_data[39:32];
    wire       pixel_in_range = (pixel_q[7:6] == 2'b00) & (pixel_r[7:6] == 2'b00);

    // Stage 0: map read
    wire       pixel_read = pixel_valid & pixel_in_range;
    wire [7:0] pixel_word = {pixel_r[5:0], pixel_q[5:4]};

    always @(posedge clk) begin
        if (reset) begin
            valid1 <= 1'b0;
            last1 <= 1'b0;
        end else begin
            valid1 <= pixel_valid;
            last1 <= (pixel_valid & pixel_last) | (header_valid & header_last);
        end
    end

    always @(posedge clk) begin
        if (pixel_valid) begin
            q1 <= pixel_q[5:0];
            r1 <= pixel_r[5:0];
            in_range1 <= pixel_in_range;
            charge1 <= pixel_data[15:0];
            time1 <= pixel_data[23:16];
        end
    end

    // Stage 1: charge shift, rounding bit kept in bit 0
    always @(posedge clk) begin
        if (reset) begin
            valid2 <= 1'b0;
            last2 <= 1'b0;
        end else begin
            valid2 <= valid1;
            last2 <= last1;
        end
    end

    always @(posedge clk) begin
        if (valid1) begin
            q2 <= q1;
            r2 <= r1;
            in_range2 <= in_range1;
            shifted2 <= {charge1, 1'b0} >> front_shift;
            time2 <= time1;
        end
    end

    // Stage 2: round and saturate, forwarding and insert precompute
    wire [16:0] rounded2 = {1'b0, shifted2[16:1]} + {16'd0, shifted2[0]};
    wire        saturate2 = (rounded2[16:7] != 10'd0);
    wire [3:0]  entry2 = q2[3:0];

    always @(posedge clk) begin
        if (reset) begin
            valid3 <= 1'b0;
            last3 <= 1'b0;
        end else begin
            valid3 <= valid2;
            last3 <= last2;
        end
    end

    always @(posedge clk) begin
        if (valid2) begin
            q3 <= q2;
            r3 <= r2;
            in_range3 <= in_range2;
            charge_feature3 <= saturate2 ? 8'h7f : {1'b0, rounded2[6:0]};
            time3 <= time2;
            overflow3 <= node_count[7];
            use_forward3 <= forward_valid & (forward_address == {r2, q2[5:4]});
            forward_entry3 <= forward_word[{entry2, 3'd7}];
            insert3 <= {120'd0, 1'b1, node_count[6:0]} << {entry2, 3'd0};
        end
    end

    // Stage 3: decide and write the map word back. The read of a pixel two
    // cycles behind the previous one does not see that pixel's write, so the
    // last written word replaces the read word whenever the addresses match.
    wire [127:0] base_word3 = use_forward3 ? forward_word : front_map_rdata;
    wire         taken0 = map_rdata[{1'b0, q3[3:0], 3'd7}];
    wire         taken1 = map_rdata[{1'b1, q3[3:0], 3'd7}];
    wire         taken3 = use_forward3 ? forward_entry3 : (front_copy ? taken1 : taken0);
    wire         store3 = valid3 & in_range3 & ~overflow3 & ~taken3;
    wire [127:0] merged3 = base_word3 | insert3;
    wire [7:0]   word3 = {r3, q3[5:4]};

    always @(posedge clk) begin
        if (header_valid) begin
            forward_valid <= 1'b0;
        end else if (store3) begin
            forward_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (store3) begin
            forward_address <= word3;
            forward_word <= merged3;
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            node_count <= 8'd0;
            flag_overflow <= 1'b0;
            flag_dropped <= 1'b0;
        end else if (valid3) begin
            if (store3) begin
                node_count <= node_count + 8'd1;
            end
            if (overflow3) begin
                flag_overflow <= 1'b1;
            end
            if (!in_range3 || taken3) begin
                flag_dropped <= 1'b1;
            end
        end
    end

    // Stage 4: feature and neighbor words of the new node
    always @(posedge clk) begin
        if (reset) begin
            store4 <= 1'b0;
        end else begin
            store4 <= store3;
        end
    end

    always @(posedge clk) begin
        if (store3) begin
            node4 <= node_count[6:0];
            feature4 <= {{2'b00, r3} - 8'd32, {2'b00, q3} - 8'd32, time3 ^ 8'h80, charge_feature3};
            position4 <= {r3, q3};
        end
    end

    // ------------------------------------------------------------------------------
    // Event end
    // ------------------------------------------------------------------------------

    // The tail leaves a fixed five cycles after the last beat transferred,
    // which the result queue takes into the release cycle.
    always @(posedge clk) begin
        if (reset) begin
            tail_valid <= 1'b0;
        end else begin
            tail_valid <= last3;
        end
    end

    always @(posedge clk) begin
        if (last3) begin
            tail_overflow <= flag_overflow | (valid3 & overflow3);
            tail_dropped <= flag_dropped | (valid3 & (~in_range3 | taken3));
        end
    end

    // ------------------------------------------------------------------------------
    // Neighbor build
    // ------------------------------------------------------------------------------

    // Index k walks from 0 to nodes + 1 in steps of six cycles. Phase 0 reads
    // the coordinates of node k, phases 0 to 5 look up the six slots of node
    // k - 1, and phase 3 writes the finished word of node k - 2.
    reg  [7:0]   build_index;
    reg  [2:0]   build_phase;
    reg          fetch_on;
    reg          lookup_on;
    reg          store_on;
    reg  [11:0]  position_next;
    reg  [11:0]  position_current;
    reg  [11:0]  position_previous;
    reg  [77:0]  lookups;
    reg  [47:0]  slots;
    reg  [2:0]   lookup_active;
    reg  [2:0]   lookup_hit;
    reg  [11:0]  lookup_entry;

    wire         build_start = tail_valid;
    wire         build_last_phase = (build_phase == 3'd5);
    wire         build_done = front_build & (build_phase == 3'd3) & ~lookup_on & ~fetch_on;
    wire         build_fetch = front_build & fetch_on & (build_phase == 3'd0);
    wire         build_store = front_build & store_on & (build_phase == 3'd3);
    wire         build_lookup = front_build & lookup_on & lookups[12];
    wire [7:0]   build_lookup_word = lookups[11:4];
    wire [6:0]   store_node = build_index[6:0] - 7'd2;

    always @(posedge clk) begin
        if (reset) begin
            front_state <= FRONT_IDLE;
        end else begin
            case (front_state)
                FRONT_IDLE: begin
                    if (header_valid) begin
                        front_state <= FRONT_INPUT;
                    end
                end
                FRONT_INPUT: begin
                    if (build_start) begin
                        front_state <= (node_count == 8'd0) ? FRONT_IDLE : FRONT_BUILD;
                    end
                end
                default: begin
                    if (build_done) begin
                        front_state <= FRONT_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (build_start) begin
            build_index <= 8'd0;
            build_phase <= 3'd0;
            fetch_on <= 1'b1;
            lookup_on <= 1'b0;
            store_on <= 1'b0;
        end else if (front_build) begin
            if (build_last_phase) begin
                build_phase <= 3'd0;
                build_index <= build_index + 8'd1;
                fetch_on <= (build_index + 8'd1 < node_count);
                lookup_on <= fetch_on;
                store_on <= lookup_on;
            end else begin
                build_phase <= build_phase + 3'd1;
            end
        end
    end

    // Coordinates of the next node, three cycles after its read
    always @(posedge clk) begin
        if (front_build && fetch_on && build_phase == 3'd3) begin
            position_next <= front_position;
        end
    end

    // Slot positions of the node whose lookups start, one lookup per cycle
    wire [5:0] next_q = position_next[5:0];
    wire [5:0] next_r = position_next[11:6];
    wire       q_up_ok = (next_q != 6'd63);
    wire       q_down_ok = (next_q != 6'd0);
    wire       r_up_ok = (next_r != 6'd63);
    wire       r_down_ok = (next_r != 6'd0);
    wire [5:0] q_up = next_q + 6'd1;
    wire [5:0] q_down = next_q - 6'd1;
    wire [5:0] r_up = next_r + 6'd1;
    wire [5:0] r_down = next_r - 6'd1;

    always @(posedge clk) begin
        if (front_build && build_last_phase) begin
            position_previous <= position_current;
            position_current <= position_next;
            lookups <= {
                r_up_ok,               r_up,   next_q,
                q_down_ok & r_up_ok,   r_up,   q_down,
                q_down_ok,             next_r, q_down,
                r_down_ok,             r_down, next_q,
                q_up_ok & r_down_ok,   r_down, q_up,
                q_up_ok,               next_r, q_up
            };
        end else begin
            lookups <= {13'd0, lookups[77:13]};
        end
    end

    // Lookup results, three cycles after the read
    always @(posedge clk) begin
        if (reset) begin
            lookup_active <= 3'd0;
        end else begin
            lookup_active <= {lookup_active[1:0], front_build & lookup_on};
        end
    end

    always @(posedge clk) begin
        lookup_hit <= {lookup_hit[1:0], lookups[12]};
        lookup_entry <= {lookup_entry[7:0], lookups[3:0]};
    end

    // Entry select ahead of the copy select keeps front_copy off the wide mux
    wire [7:0] lookup_value0 = map_rdata[{1'b0, lookup_entry[11:8], 3'd0} +: 8];
    wire [7:0] lookup_value1 = map_rdata[{1'b1, lookup_entry[11:8], 3'd0} +: 8];
    wire [7:0] lookup_value  = front_copy ? lookup_value1 : lookup_value0;

    always @(posedge clk) begin
        if (lookup_active[2]) begin
            slots <= {lookup_hit[2] ? lookup_value : 8'h00, slots[47:8]};
        end
    end

    // ------------------------------------------------------------------------------
    // Map clear
    // ------------------------------------------------------------------------------

    localparam [1:0] CLEAR_INIT = 2'd0;
    localparam [1:0] CLEAR_IDLE = 2'd1;
    localparam [1:0] CLEAR_RUN  = 2'd2;

    reg  [1:0]  clear_state;
    reg         clear_copy;
    reg  [8:0]  clear_index;
    reg  [7:0]  clear_count;
    reg  [2:0]  clear_pending;

    wire [1:0]  clear_need = copy_busy & copy_built & copy_result;
    wire        clear_reads = (clear_state == CLEAR_RUN) & (clear_index[7:0] != clear_count);
    wire        clear_finish = (clear_state == CLEAR_RUN) & ~clear_reads & (clear_pending == 3'd0);
    wire [7:0]  clear_word = clear_copy ? nbr_position[23:16] : nbr_position[11:4];

    always @(posedge clk) begin
        if (reset) begin
            clear_state <= CLEAR_INIT;
            clear_index <= 9'd0;
            clear_done <= 1'b0;
        end else begin
            case (clear_state)
                CLEAR_INIT: begin
                    clear_index <= clear_index + 9'd1;
                    if (clear_index[8]) begin
                        clear_state <= CLEAR_IDLE;
                        clear_done <= 1'b1;
                    end
                end
                CLEAR_IDLE: begin
                    clear_index <= 9'd0;
                    if (clear_need != 2'b00) begin
                        clear_state <= CLEAR_RUN;
                    end
                end
                default: begin
                    if (clear_reads) begin
                        clear_index <= clear_index + 9'd1;
                    end
                    if (clear_finish) begin
                        clear_state <= CLEAR_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (clear_state == CLEAR_IDLE && clear_need != 2'b00) begin
            clear_copy <= ~clear_need[0];
            clear_count <= clear_need[0] ? copy_nodes0 : copy_nodes1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            clear_pending <= 3'd0;
        end else begin
            clear_pending <= {clear_pending[1:0], clear_reads};
        end
    end

    // ------------------------------------------------------------------------------
    // Copy state
    // ------------------------------------------------------------------------------

    wire [1:0] header_copy_mask = header_valid ? (next_copy ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] result_copy_mask = result_valid ? (result_copy ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] front_copy_mask  = front_copy ? 2'b10 : 2'b01;
    wire [1:0] clear_copy_mask  = clear_finish ? (clear_copy ? 2'b10 : 2'b01) : 2'b00;
    wire       empty_built      = front_input & build_start & (node_count == 8'd0);
    wire [1:0] built_mask       = (build_done | empty_built) ? front_copy_mask : 2'b00;

    always @(posedge clk) begin
        if (reset) begin
            next_copy <= 1'b0;
            result_copy <= 1'b0;
            copy_busy <= 2'b00;
            copy_built <= 2'b00;
            copy_result <= 2'b00;
            lists_ready <= 2'b00;
        end else begin
            if (header_valid) begin
                next_copy <= ~next_copy;
            end
            if (result_valid) begin
                result_copy <= ~result_copy;
            end
            copy_busy <= (copy_busy | header_copy_mask) & ~clear_copy_mask;
            copy_built <= (copy_built | built_mask) & ~clear_copy_mask;
            copy_result <= (copy_result | result_copy_mask) & ~clear_copy_mask;
            lists_ready <= (lists_ready | (built_mask & ~copy_result)) & ~result_copy_mask;
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            if (next_copy) begin
                copy_set[1] <= header_set;
            end else begin
                copy_set[0] <= header_set;
            end
        end
    end

    always @(posedge clk) begin
        if (tail_valid && !front_copy) begin
            copy_nodes0 <= node_count;
        end
        if (tail_valid && front_copy) begin
            copy_nodes1 <= node_count;
        end
    end

    // ------------------------------------------------------------------------------
    // Event to the core
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            event_valid <= 1'b0;
        end else if (tail_valid) begin
            event_valid <= 1'b1;
        end else if (event_ready) begin
            event_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (tail_valid) begin
            event_copy <= front_copy;
            event_nodes <= node_count;
            event_set <= front_set;
            event_configured <= front_configured;
        end
    end

    // ------------------------------------------------------------------------------
    // Memory ports per copy
    // ------------------------------------------------------------------------------

    // Front engine. Pixel beats keep the parity of their header, so the stage 0
    // reads and the stage 3 writes of the map never fall in one cycle.
    wire         front_map_ce = pixel_read | store3 | build_lookup;
    wire         front_map_we = store3;
    wire [7:0]   front_map_addr = valid3 ? word3 : (front_build ? build_lookup_word : pixel_word);
    wire         front_nbr_ce = store4 | build_fetch | build_store;
    wire         front_nbr_we = store4 | build_store;
    wire [6:0]   front_nbr_addr = store4 ? node4 : (build_store ? store_node : build_index[6:0]);
    wire [63:0]  front_nbr_wdata = store4 ?
                     {2'b00, position4[11:6], 2'b00, position4[5:0], 48'd0} :
                     {2'b00, position_previous[11:6], 2'b00, position_previous[5:0], slots};

    // Clear engine, both copies at once after reset
    wire         clear_init = (clear_state == CLEAR_INIT);
    wire         clear_write = clear_pending[2];
    wire [1:0]   clear_select = clear_init ? 2'b11 : (clear_copy ? 2'b10 : 2'b01);
    wire [7:0]   clear_map_addr = clear_init ? clear_index[7:0] : clear_word;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_port
            wire front_on = (front_input | front_build) & (front_copy == c);
            wire clear_on = clear_select[c];

            assign map_ce[c]   = (front_on & front_map_ce) | (clear_on & (clear_init | clear_write));
            assign map_we[c]   = (front_on & front_map_we) | (clear_on & (clear_init | clear_write));
            assign map_addr[8*c +: 8] = front_on ? front_map_addr : clear_map_addr;
            assign map_wdata[128*c +: 128] = front_on ? merged3 : 128'd0;

            assign feat_ce[c]  = front_on & store4;
            assign feat_we[c]  = front_on & store4;
            assign feat_addr[8*c +: 8] = {1'b0, node4};
            assign feat_wdata[128*c +: 128] = {96'd0, feature4};

            assign nbr_ce[c]   = (front_on & front_nbr_ce) | (clear_on & clear_reads);
            assign nbr_we[c]   = front_on & front_nbr_we;
            assign nbr_addr[7*c +: 7] = front_on ? front_nbr_addr : clear_index[6:0];
            assign nbr_wdata[64*c +: 64] = front_nbr_wdata;
        end
    endgenerate

endmodule
