// ==============================================================================
// access_monitor.sv
// Access and clock edge counts of one SRAM macro
// ==============================================================================

// Bound into every SRAM wrapper, so that the counts follow the wrapper
// hierarchy of any release without a list of instances.
module access_monitor (
    input clk,
    input macro_clk,
    input ce_in,
    input we_in
);

    longint unsigned cycles = 0;
    longint unsigned reads = 0;
    longint unsigned writes = 0;
    longint unsigned macro_edges = 0;
    longint unsigned enable_toggles = 0;
    logic            ce_last = 1'bx;

    // Sampled before the edge's own updates, as the macro sees them
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (ce_in === 1'b1 && we_in === 1'b1) writes <= writes + 1;
        if (ce_in === 1'b1 && we_in !== 1'b1) reads <= reads + 1;
        if ((ce_in === 1'b1 && ce_last === 1'b0) || (ce_in === 1'b0 && ce_last === 1'b1))
            enable_toggles <= enable_toggles + 1;
        ce_last <= ce_in;
    end

    // Only clean rising edges count, because a gated clock is unknown until
    // its enable leaves reset.
    logic macro_clk_low = 1'b0;

    initial #0 macro_clk_low = (macro_clk === 1'b0);

    always @(macro_clk) begin
        if (macro_clk === 1'b1 && macro_clk_low) macro_edges <= macro_edges + 1;
        macro_clk_low = (macro_clk === 1'b0);
    end

    final begin
        $display("access %m cycles %0d reads %0d writes %0d macro_edges %0d enable_toggles %0d",
                 cycles, reads, writes, macro_edges, enable_toggles);
    end

endmodule

// Macro pins of each wrapper
bind sram_256x128 access_monitor u_access_monitor (
    .clk       (clk),
    .macro_clk (u_macro.clk),
    .ce_in     (u_macro.ce_in),
    .we_in     (u_macro.we_in)
);

bind sram_64x256 access_monitor u_access_monitor (
    .clk       (clk),
    .macro_clk (u_macro.clk),
    .ce_in     (u_macro.ce_in),
    .we_in     (u_macro.we_in)
);

bind sram_128x64 access_monitor u_access_monitor (
    .clk       (clk),
    .macro_clk (u_macro.clk),
    .ce_in     (u_macro.ce_in),
    .we_in     (u_macro.we_in)
);
