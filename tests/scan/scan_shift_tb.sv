// ==============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 16;
    localparam PERIOD     = 10.0;
    localparam MAX_LENGTH = 4096;
    localparam MARGIN     = 16;

    // ------------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------------

    reg                 clk = 1'b0;
    reg                 rst_n = 1'b1;
    reg                 scan_en = 1'b1;
    reg  [CHAINS-1:0]   scan_in = '0;
    wire [CHAINS-1:0]   scan_out;
    wire                s_axis_tready;
    wire                m_axis_tvalid;
    wire [63:0]         m_axis_tdata;
    wire                m_axis_tlast;

    ibiza_gnn dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (64'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast)
    );

    // ------------------------------------------------------------------------------
    // Chain facts
    // ------------------------------------------------------------------------------

    reg  [16:0] facts [0:CHAINS-1];
    integer     length [0:CHAINS-1];
    reg         parity [0:CHAINS-1];
    integer     longest;

    task automatic read_facts();
        string path;
        if (!$value$plusargs("facts=%s", path)) begin
            $fatal(1, "SCAN FAIL: no +facts=FILE given");
        end
        for (int chain = 0; chain < CHAINS; chain++) facts[chain] = 'x;
        $readmemh(path, facts);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(facts[chain]) || facts[chain][16:1] == 0 || facts[chain][16:1] >= MAX_LENGTH) begin
                $fatal(1, "SCAN FAIL: no valid facts for chain %0d in %s", chain, path);
            end
            length[chain] = facts[chain][16:1];
            parity[chain] = facts[chain][0];
            if (length[chain] > longest) longest = length[chain];
        end
    endtask

    // ------------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------------

    // Four phases, each longer than any chain: alternating bits, zeros, a
    // walking one that enters one cycle later on each chain, and a
    // pseudo-random stream of each chain's own, so that a short, long or
    // crossed chain shows.
    integer phase_length;

    function automatic bit pattern(int chain, int cycle);
        int phase;
        int step;
        bit [31:0] state;
        phase = cycle / phase_length;
        step = cycle % phase_length;
        case (phase)
            0: return (cycle + chain) % 2;
            1: return 1'b0;
            2: return step == chain;
            default: begin
                state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ (cycle * 32'h85eb_ca6b);
                state = state ^ (state >> 15);
                state = state * 32'h2c1b_3c6d;
                state = state ^ (state >> 12);
                return state[7];
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------------

    integer checked    [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer seen_one   [0:CHAINS-1];
    integer total;
    integer failures;

    initial begin
        read_facts();
        phase_length = longest + MARGIN;
        total = 4 * phase_length;
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
            seen_one[chain] = -1;
        end

        // Output sampled before rising edge N shows the input of edge N - length.
        for (int cycle = 0; cycle < total; cycle++) begin
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    bit expected;
                    expected = pattern(chain, cycle - length[chain]) ^ parity[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 4) begin
                            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                    end
                end

                // Arrival of the walking one, for the measured length
                if (cycle > 2 * phase_length && cycle <= 3 * phase_length
                        && seen_one[chain] < 0 && scan_out[chain] === !parity[chain]) begin
                    seen_one[chain] = cycle - 2 * phase_length - chain;
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            #(PERIOD / 4) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        // Summary
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit good;
            good = mismatches[chain] == 0 && seen_one[chain] == length[chain];
            $display("scan: chain %2d  length %4d  measured %4d  parity %0d  checked %5d  mismatches %5d  %s",
                     chain, length[chain], seen_one[chain], parity[chain], checked[chain], mismatches[chain],
                     good ? "pass" : "FAIL");
            if (!good) failures++;
        end
        if (failures) begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, total, PERIOD);
        end
        $finish;
    end

endmodule
