// ==============================================================================
// config_loader.v
// Shadow weight writes, register sets, commit and swap
// ==============================================================================

module config_loader #(
    parameter LANES = 3
) (
    input              clk,
    input              reset,
    input              scan_en,

    input              config_valid,
    input              config_first,
    input              config_last,
    input      [63:0]  config_data,

    input              header_valid,
    input              result_valid,
    input              result_set,

    output reg         active_set,
    output reg         configured,
    output reg         config_hold,
    output reg         config_error,
    output             sample,

    output reg [90:0]  cfg_set0,
    output reg [90:0]  cfg_set1,

    output             wgt_we,
    output             wgt_set,
    output     [7:0]   wgt_addr,
    output     [127:0] wgt_wdata
);

    /* verilator lint_off UNUSEDPARAM */
`include "ibiza_gnn_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------------
    // Opcodes and modes
    // ------------------------------------------------------------------------------

    localparam [7:0] OP_WEIGHTS   = 8'h01;
    localparam [7:0] OP_REGISTERS = 8'h02;
    localparam [7:0] OP_COMMIT    = 8'h03;

    localparam [1:0] MODE_DISCARD   = 2'd0;
    localparam [1:0] MODE_WEIGHTS   = 2'd1;
    localparam [1:0] MODE_REGISTERS = 2'd2;

    reg  [1:0]              mode;
    reg                     high_half;
    reg  [7:0]              word_address;
    reg  [7:0]              words_left;
    reg  [63:0]             low_half;
    reg                     third_beat;
    reg  [15:0]             threshold_stage;
    reg  [15:0]             prescale_stage;
    reg  [15:0]             prescale_shadow;
    reg  [15:0]             prescale;
    reg  [15:0]             sample_count;
    reg                     sample_due;
    reg  [39:0]             shift_stage;
    reg  [WEIGHT_WORDS-1:0] written;
    reg                     words_complete;
    reg                     registers_written;
    reg  [1:0]              events_set0;
    reg  [1:0]              events_set1;

    // ------------------------------------------------------------------------------
    // First beat decode
    // ------------------------------------------------------------------------------

    wire [7:0] opcode     = config_data[63:56];
    wire [7:0] start_word = config_data[7:0];
    wire [7:0] word_count = config_data[23:16];

    wire first = config_valid & config_first;
    wire body  = config_valid & ~config_first;

    wire weights_start   = first & (opcode == OP_WEIGHTS) & ~config_last;
    wire registers_start = first & (opcode == OP_REGISTERS) & ~config_last;
    wire commit_request  = first & (opcode == OP_COMMIT) & config_last;
    wire first_error     = first & ~weights_start & ~registers_start & ~commit_request;

    // The word range of a weights packet is checked in the cycle after its
    // first beat, from the loaded start and count, to keep the sum off the
    // decode path. No beat of the packet can arrive in that cycle.
    reg        range_check;
    wire [8:0] end_word    = {1'b0, word_address} + {1'b0, words_left};
    wire       range_error = range_check & ((words_left == 8'd0) | (end_word > WEIGHT_WORDS));

    always @(posedge clk) begin
        if (reset) begin
            range_check <= 1'b0;
        end else begin
            range_check <= weights_start;
        end
    end

    // ------------------------------------------------------------------------------
    // Body beats
    // ------------------------------------------------------------------------------

    wire weight_low   = body & (mode == MODE_WEIGHTS) & ~high_half;
    wire weight_high  = body & (mode == MODE_WEIGHTS) & high_half;
    wire final_word   = (words_left == 8'd1);
    wire weights_error = (weight_low & config_last) |
                         (weight_high & (final_word ^ config_last));

    wire registers_second = body & (mode == MODE_REGISTERS) & ~third_beat;
    wire registers_third  = body & (mode == MODE_REGISTERS) & third_beat;
    wire registers_write  = registers_third & config_last;
    wire registers_error  = (registers_second & config_last) | (registers_third & ~config_last);

    wire commit_accept = commit_request & words_complete & registers_written;
    wire commit_error  = commit_request & ~commit_accept;

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_DISCARD;
            high_half <= 1'b0;
            third_beat <= 1'b0;
        end else if (weights_start) begin
            mode <= MODE_WEIGHTS;
            high_half <= 1'b0;
        end else if (registers_start) begin
            mode <= MODE_REGISTERS;
            third_beat <= 1'b0;
        end else if (first || range_error) begin
            mode <= MODE_DISCARD;
        end else if (weight_low) begin
            high_half <= 1'b1;
            if (config_last) begin
                mode <= MODE_DISCARD;
            end
        end else if (weight_high) begin
            high_half <= 1'b0;
            if (config_last || final_word) begin
                mode <= MODE_DISCARD;
            end
        end else if (registers_second) begin
            third_beat <= 1'b1;
            if (config_last) begin
                mode <= MODE_DISCARD;
            end
        end else if (registers_third) begin
            mode <= MODE_DISCARD;
        end
    end

    always @(posedge clk) begin
        if (weights_start) begin
            word_address <= start_word;
            words_left <= word_count;
        end else if (weight_high) begin
            word_address <= word_address + 8'd1;
            words_left <= words_left - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (weight_low) begin
            low_half <= config_data;
        end
    end

    always @(posedge clk) begin
        if (registers_start) begin
            threshold_stage <= config_data[15:0];
            prescale_stage <= config_data[31:16];
        end
    end

    always @(posedge clk) begin
        if (registers_second) begin
            shift_stage <= {config_data[60:56], config_data[52:48], config_data[44:40], config_data[36:32],
                            config_data[28:24], config_data[20:16], config_data[12:8],  config_data[4:0]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            config_error <= 1'b0;
        end else begin
            config_error <= first_error | range_error | weights_error | registers_error | commit_error;
        end
    end

    // ------------------------------------------------------------------------------
    // Shadow weight writes
    // ------------------------------------------------------------------------------

    assign wgt_we    = weight_high;
    assign wgt_set   = ~active_set;
    assign wgt_addr  = word_address;
    assign wgt_wdata = {config_data, low_half};

    // ------------------------------------------------------------------------------
    // Written bits
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset || commit_accept) begin
            written <= {WEIGHT_WORDS{1'b0}};
        end else if (weight_high) begin
            written[word_address] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            words_complete <= 1'b0;
        end else begin
            words_complete <= &written;
        end
    end

    always @(posedge clk) begin
        if (reset || commit_accept) begin
            registers_written <= 1'b0;
        end else if (registers_write) begin
            registers_written <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------------
    // Set in force and swap
    // ------------------------------------------------------------------------------

    wire old_set_busy = active_set ? (events_set0 != 2'd0) : (events_set1 != 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            active_set <= 1'b0;
            configured <= 1'b0;
            config_hold <= 1'b0;
        end else if (commit_accept) begin
            active_set <= ~active_set;
            configured <= 1'b1;
            config_hold <= 1'b1;
        end else if (!old_set_busy) begin
            config_hold <= 1'b0;
        end
    end

    // Events per set, from header acceptance to the core's result
    wire add_set0  = header_valid & ~active_set;
    wire add_set1  = header_valid & active_set;
    wire drop_set0 = result_valid & ~result_set;
    wire drop_set1 = result_valid & result_set;

    always @(posedge clk) begin
        if (reset) begin
            events_set0 <= 2'd0;
            events_set1 <= 2'd0;
        end else begin
            events_set0 <= events_set0 + {1'b0, add_set0} - {1'b0, drop_set0};
            events_set1 <= events_set1 + {1'b0, add_set1} - {1'b0, drop_set1};
        end
    end

    // ------------------------------------------------------------------------------
    // Prescaled sample
    // ------------------------------------------------------------------------------

    // The prescale of a complete registers packet waits in the shadow copy and
    // takes effect with the next accepted commit. The count holds the number
    // of the next header under the set in force, from 1 after the commit.
    // sample_due follows the count a cycle late, which is in time because no
    // header transfers in the cycle after a header or a commit. A prescale of
    // 0 never samples, and neither do unconfigured events, because the
    // prescale in force is 0 until the first commit.
    always @(posedge clk) begin
        if (registers_write) begin
            prescale_shadow <= prescale_stage;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            prescale <= 16'd0;
        end else if (commit_accept) begin
            prescale <= prescale_shadow;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sample_count <= 16'd0;
        end else if (commit_accept || (header_valid && sample_due)) begin
            sample_count <= 16'd1;
        end else if (header_valid) begin
            sample_count <= sample_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sample_due <= 1'b0;
        end else begin
            sample_due <= (prescale != 16'd0) & (sample_count == prescale);
        end
    end

    assign sample = header_valid & sample_due;

    // ------------------------------------------------------------------------------
    // Register sets
    // ------------------------------------------------------------------------------

    wire [90:0] packed_set = {
        threshold_stage,
        config_data[52:48], config_data[44:40], config_data[36:32], config_data[28:24],
        config_data[20:16], config_data[12:8],  config_data[4:0],
        shift_stage
    };

    wire write_set0 = registers_write & active_set;
    wire write_set1 = registers_write & ~active_set;
    wire clk_set0;
    wire clk_set1;

    clock_gate u_gate_set0 (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_set0),
        .test_enable (scan_en),
        .gated_clk   (clk_set0)
    );

    clock_gate u_gate_set1 (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_set1),
        .test_enable (scan_en),
        .gated_clk   (clk_set1)
    );

    always @(posedge clk_set0) begin
        if (reset) begin
            cfg_set0 <= 91'd0;
        end else if (write_set0) begin
            cfg_set0 <= packed_set;
        end
    end

    always @(posedge clk_set1) begin
        if (reset) begin
            cfg_set1 <= 91'd0;
        end else if (write_set1) begin
            cfg_set1 <= packed_set;
        end
    end

endmodule
