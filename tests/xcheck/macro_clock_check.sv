// ==============================================================================
// macro_clock_check.sv
// Macro clock edges against the wrapper's chip enable
// ==============================================================================

// With scan_en low, the macro must see a rising edge on exactly the clock
// cycles that begin with the chip-enable register set. Cycles that begin with
// the register unknown, before reset, are not judged.
module macro_clock_check (
    input clk,
    input scan_en,
    input ce_q,
    input macro_clk
);

    reg     expected;
    reg     known;
    reg     seen;
    integer cycles;
    integer edges;
    integer judged;

    initial begin
        expected = 1'b0;
        known = 1'b0;
        seen = 1'b0;
        cycles = 0;
        edges = 0;
        judged = 0;
    end

    always @(posedge clk) begin
        expected = (ce_q === 1'b1) | (scan_en === 1'b1);
        known = (ce_q === 1'b0) | (ce_q === 1'b1);
    end

    always @(posedge macro_clk) begin
        seen = 1'b1;
        edges = edges + 1;
    end

    always @(negedge clk) begin
        if (scan_en === 1'b0 && known && seen !== expected) begin
            $error("macro clock: %m saw %0d edges where the chip enable gave %0d", seen, expected);
        end
        cycles = cycles + 1;
        judged = judged + (scan_en === 1'b0 && known);
        seen = 1'b0;
    end

    final begin
        if (cycles > 0 && $test$plusargs("macro_clock_report")) begin
            $display("macro clock: %m %0d cycles, %0d judged, %0d edges", cycles, judged, edges);
        end
    end

endmodule

bind sram_256x128 macro_clock_check u_clock_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce_q      (ce_q),
    .macro_clk (macro_clk)
);

bind sram_64x256 macro_clock_check u_clock_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce_q      (ce_q),
    .macro_clk (macro_clk)
);

bind sram_128x64 macro_clock_check u_clock_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce_q      (ce_q),
    .macro_clk (macro_clk)
);
