// ==============================================================================
// gnn_core_tb.sv
// Self-checking testbench of the compute core
// ==============================================================================

`timescale 1ns/1ps

module gnn_core_tb;

    parameter LANES = 4;

    localparam MAX_EVENTS  = 32;
    localparam ADMIT_AFTER = 2 * 7900 + 40 - 36000 / LANES;

    // ------------------------------------------------------------------------------
    // Clock, reset and core
    // ------------------------------------------------------------------------------

    reg            clk = 1'b0;
    reg            reset = 1'b1;
    reg            event_valid = 1'b0;
    reg            event_copy = 1'b0;
    reg  [7:0]     event_nodes = 8'd0;
    reg            event_set = 1'b0;
    reg            event_configured = 1'b0;
    reg  [1:0]     lists_ready = 2'b00;
    reg  [90:0]    cfg_set0;
    reg  [90:0]    cfg_set1;

    wire           event_ready;
    wire           core_admit;
    wire           core_active;
    wire           core_copy;
    wire           core_set;
    wire           feat_ce;
    wire           feat_we;
    wire [7:0]     feat_addr;
    wire [127:0]   feat_wdata;
    wire           nbr_ce;
    wire [6:0]     nbr_addr;
    wire           wgt_ce;
    wire [7:0]     wgt_addr;
    wire           result_valid;
    wire [15:0]    result_score0;
    wire [15:0]    result_score1;
    wire           result_trigger;
    wire [15:0]    result_cycles;
    wire [127:0]   feat_rdata_0;
    wire [127:0]   feat_rdata_1;
    wire [63:0]    nbr_rdata_0;
    wire [63:0]    nbr_rdata_1;
    wire [127:0]   wgt_rdata_0;
    wire [127:0]   wgt_rdata_1;
    wire           unused_valid_0;
    wire           unused_valid_1;
    wire           unused_valid_2;
    wire           unused_valid_3;
    wire           unused_valid_4;
    wire           unused_valid_5;

    always #0.5 clk = ~clk;

    gnn_core #(
        .LANES (LANES)
    ) u_core (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .event_valid      (event_valid),
        .event_copy       (event_copy),
        .event_nodes      (event_nodes),
        .event_set        (event_set),
        .event_configured (event_configured),
        .event_ready      (event_ready),
        .lists_ready      (lists_ready),
        .cfg_set0         (cfg_set0),
        .cfg_set1         (cfg_set1),
        .core_admit       (core_admit),
        .core_active      (core_active),
        .core_copy        (core_copy),
        .core_set         (core_set),
        .feat_ce          (feat_ce),
        .feat_we          (feat_we),
        .feat_addr        (feat_addr),
        .feat_wdata       (feat_wdata),
        .feat_rdata       (core_copy ? feat_rdata_1 : feat_rdata_0),
        .nbr_ce           (nbr_ce),
        .nbr_addr         (nbr_addr),
        .nbr_rdata        (core_copy ? nbr_rdata_1 : nbr_rdata_0),
        .wgt_ce           (wgt_ce),
        .wgt_addr         (wgt_addr),
        .wgt_rdata        (core_set ? wgt_rdata_1 : wgt_rdata_0),
        .result_valid     (result_valid),
        .result_score0    (result_score0),
        .result_score1    (result_score1),
        .result_trigger   (result_trigger),
        .result_cycles    (result_cycles)
    );

    // ------------------------------------------------------------------------------
    // Memories of both copies and sets
    // ------------------------------------------------------------------------------

    sram_256x128 u_feat_0 (.clk(clk), .reset(reset), .ce(feat_ce & ~core_copy), .we(feat_we), .addr(feat_addr), .wdata(feat_wdata), .rdata(feat_rdata_0), .rvalid(unused_valid_0));
    sram_256x128 u_feat_1 (.clk(clk), .reset(reset), .ce(feat_ce & core_copy), .we(feat_we), .addr(feat_addr), .wdata(feat_wdata), .rdata(feat_rdata_1), .rvalid(unused_valid_1));
    sram_128x64  u_nbr_0  (.clk(clk), .reset(reset), .ce(nbr_ce & ~core_copy), .we(1'b0), .addr(nbr_addr), .wdata(64'd0), .rdata(nbr_rdata_0), .rvalid(unused_valid_2));
    sram_128x64  u_nbr_1  (.clk(clk), .reset(reset), .ce(nbr_ce & core_copy), .we(1'b0), .addr(nbr_addr), .wdata(64'd0), .rdata(nbr_rdata_1), .rvalid(unused_valid_3));
    sram_256x128 u_wgt_0  (.clk(clk), .reset(reset), .ce(wgt_ce & ~core_set), .we(1'b0), .addr(wgt_addr), .wdata(128'd0), .rdata(wgt_rdata_0), .rvalid(unused_valid_4));
    sram_256x128 u_wgt_1  (.clk(clk), .reset(reset), .ce(wgt_ce & core_set), .we(1'b0), .addr(wgt_addr), .wdata(128'd0), .rdata(wgt_rdata_1), .rvalid(unused_valid_5));

    // ------------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------------

    reg  [127:0]   weights  [0:511];
    reg  [90:0]    configs  [0:1];
    reg  [79:0]    events   [0:MAX_EVENTS-1];
    reg  [127:0]   features [0:MAX_EVENTS*128-1];
    reg  [63:0]    lists    [0:MAX_EVENTS*128-1];
    reg  [127:0]   expected [0:MAX_EVENTS*256-1];
    reg  [255:0]   banks    [0:MAX_EVENTS*384-1];
    reg  [31:0]    count    [0:0];
    integer        event_count;
    integer        errors = 0;
    integer        cycles_of [0:MAX_EVENTS-1];
    string         folder;

    task automatic write_feature(input integer copy, input integer address, input [127:0] word);
        if (copy == 0) begin
            u_feat_0.u_macro.mem[address] = word;
        end else begin
            u_feat_1.u_macro.mem[address] = word;
        end
    endtask

    function automatic [127:0] read_feature(input integer copy, input integer address);
        if (copy == 0) begin
            return u_feat_0.u_macro.mem[address];
        end
        return u_feat_1.u_macro.mem[address];
    endfunction

    task automatic write_list(input integer copy, input integer address, input [63:0] word);
        if (copy == 0) begin
            u_nbr_0.u_macro.mem[address] = word;
        end else begin
            u_nbr_1.u_macro.mem[address] = word;
        end
    endtask

    function automatic [255:0] read_bank(input integer bank, input integer address);
        case (bank)
            0: return u_core.g_bank[0].u_bank.u_macro.mem[address];
            1: return u_core.g_bank[1].u_bank.u_macro.mem[address];
            2: return u_core.g_bank[2].u_bank.u_macro.mem[address];
            3: return u_core.g_bank[3].u_bank.u_macro.mem[address];
            4: return u_core.g_bank[4].u_bank.u_macro.mem[address];
            5: return u_core.g_bank[5].u_bank.u_macro.mem[address];
            6: return u_core.g_bank[6].u_bank.u_macro.mem[address];
            default: return u_core.g_bank[7].u_bank.u_macro.mem[address];
        endcase
    endfunction

    // Loads an event into its copy, with junk in every word that it must not read.
    task automatic load_event(input integer index);
        integer copy;
        integer count;
        integer i;
        copy  = events[index][10];
        count = events[index][7:0];
        for (i = 0; i < 256; i = i + 1) begin
            if (i < count) begin
                write_feature(copy, i, features[index*128+i]);
            end else begin
                write_feature(copy, i, {$urandom, $urandom, $urandom, $urandom});
            end
        end
        for (i = 0; i < 128; i = i + 1) begin
            if (i < count) begin
                write_list(copy, i, lists[index*128+i]);
            end else begin
                write_list(copy, i, {$urandom, $urandom});
            end
        end
    endtask

    task automatic check_event(input integer index);
        integer copy;
        integer count;
        integer i;
        integer layer;
        reg [255:0] bank_word;
        copy  = events[index][10];
        count = events[index][7:0];
        if (result_score0 !== events[index][31:16] || result_score1 !== events[index][47:32]
                || result_trigger !== events[index][48]) begin
            $display("event %0d: scores %0d %0d trigger %0d, expected %0d %0d %0d", index,
                     $signed(result_score0), $signed(result_score1), result_trigger,
                     $signed(events[index][31:16]), $signed(events[index][47:32]), events[index][48]);
            errors = errors + 1;
        end
        if (events[index][8]) begin
            for (i = 0; i < count; i = i + 1) begin
                if (read_feature(copy, i) !== expected[index*256+2*i]) begin
                    $display("event %0d: node %0d layer-2 features %h, expected %h", index, i,
                             read_feature(copy, i), expected[index*256+2*i]);
                    errors = errors + 1;
                end
                if (read_feature(copy, 128 + i) !== expected[index*256+2*i+1]) begin
                    $display("event %0d: node %0d layer-3 features %h, expected %h", index, i,
                             read_feature(copy, 128 + i), expected[index*256+2*i+1]);
                    errors = errors + 1;
                end
                for (layer = 0; layer < 3; layer = layer + 1) begin
                    bank_word = read_bank(i % 8, 16 * layer + i / 8);
                    if (bank_word !== banks[index*384+3*i+layer]) begin
                        $display("event %0d: node %0d layer-%0d projection %h, expected %h", index, i, layer + 1,
                                 bank_word, banks[index*384+3*i+layer]);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    // Optional trace of the feature writes
    always @(posedge clk) begin
        if ($test$plusargs("writes") && feat_ce && feat_we) begin
            $display("write copy %0d address %0d data %h", core_copy, feat_addr, feat_wdata);
        end
    end

    // ------------------------------------------------------------------------------
    // Known control outputs
    // ------------------------------------------------------------------------------

    // Only a four-state simulator sees an unknown here; from the first cycle
    // after reset every control output must be 0 or 1.
    always @(negedge clk) begin
        if (!reset && ^{event_ready, core_admit, core_active, core_copy, core_set, feat_ce, feat_we,
                        nbr_ce, wgt_ce, result_valid} === 1'bx) begin
            $display("unknown control output at %0t", $time);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------------
    // Admission check
    // ------------------------------------------------------------------------------

    // The compute starts at or after the take, so the admission flag must stay
    // low for ADMIT_AFTER cycles after it.
    integer since_take = 0;

    always @(posedge clk) begin
        if (event_valid && event_ready) begin
            since_take <= 0;
        end else begin
            since_take <= since_take + 1;
        end
        if (!reset && core_active && core_admit && since_take < ADMIT_AFTER) begin
            $display("core_admit high %0d cycles after the take", since_take);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------------

    integer e;
    integer free_event = 0;
    integer i;
    integer delay;
    integer watchdog;

    initial begin
        if ($test$plusargs("trace")) begin
            $dumpfile("core.vcd");
            $dumpvars(0, gnn_core_tb);
        end
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/core/vectors";
        end
        $readmemh({folder, "/weights.hex"}, weights);
        $readmemh({folder, "/config.hex"}, configs);
        $readmemh({folder, "/events.hex"}, events);
        $readmemh({folder, "/features.hex"}, features);
        $readmemh({folder, "/lists.hex"}, lists);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/banks.hex"}, banks);
        $readmemh({folder, "/count.hex"}, count);
        event_count = count[0];
        cfg_set0 = configs[0];
        cfg_set1 = configs[1];
        for (i = 0; i < 256; i = i + 1) begin
            u_wgt_0.u_macro.mem[i] = weights[i];
            u_wgt_1.u_macro.mem[i] = weights[256+i];
        end

        // Stimulus changes on falling edges, away from the core's sampling edge.
        repeat (8) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        load_event(0);
        for (e = 0; e < event_count; e = e + 1) begin
            // Present the event and wait for the take
            event_valid      = 1'b1;
            event_copy       = events[e][10];
            event_nodes      = events[e][7:0];
            event_set        = events[e][9];
            event_configured = events[e][8];
            delay            = events[e][63:52];
            if (delay == 0) begin
                lists_ready[events[e][10]] = 1'b1;
            end
            while (!event_ready) begin
                @(negedge clk);
            end
            @(negedge clk);
            event_valid = 1'b0;
            if (e + 1 < event_count) begin
                load_event(e + 1);
            end

            // Lists arrive late for some events
            watchdog = 0;
            while (!result_valid && watchdog < 20000) begin
                if (watchdog == delay) begin
                    lists_ready[events[e][10]] = 1'b1;
                end
                @(negedge clk);
                watchdog = watchdog + 1;
            end
            if (!result_valid) begin
                $display("event %0d: no result", e);
                $display("CORE FAIL");
                $finish;
            end
            check_event(e);
            cycles_of[e] = result_cycles;
            $display("event %0d: %0d nodes, set %0d, copy %0d, compute cycles %0d", e, events[e][7:0],
                     events[e][9], events[e][10], result_cycles);
            lists_ready[events[e][10]] = 1'b0;
            @(negedge clk);
        end

        // Gather stall of a crowded group against its conflict-free twin: the
        // group stalls 3 cycles in each of the three layers.
        for (e = 0; e + 1 < event_count; e = e + 1) begin
            if (events[e][15:12] == 1) begin
                free_event = e;
            end
            if (LANES == 4 && events[e][15:12] == 1 && events[e+1][15:12] == 2) begin
                $display("FIGURE gather_stall %0d", (cycles_of[e+1] - cycles_of[e]) / 3);
                if (cycles_of[e+1] - cycles_of[e] != 9) begin
                    $display("stall of the crowded twin is %0d, expected 9", cycles_of[e+1] - cycles_of[e]);
                    errors = errors + 1;
                end
            end
        end

        // Twenty-four serial grants in every group stall 12 cycles a group
        for (e = 0; e < event_count; e = e + 1) begin
            if (LANES == 4 && events[e][15:12] == 3) begin
                $display("FIGURE worst_cycles %0d", cycles_of[e]);
                if (cycles_of[e] - cycles_of[free_event] != 3 * 32 * 12) begin
                    $display("worst-case event takes %0d cycles, expected %0d", cycles_of[e],
                             cycles_of[free_event] + 3 * 32 * 12);
                    errors = errors + 1;
                end
            end
        end

        if (errors == 0) begin
            $display("CORE PASS");
        end else begin
            $display("CORE FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
