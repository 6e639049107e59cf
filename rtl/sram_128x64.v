// ==============================================================================
// sram_128x64.v
// Registered wrapper of the fakeram7_128x64 macro
// ==============================================================================

module sram_128x64 (
    input                clk,
    input                reset,
    input                scan_en,
    input                ce,
    input                we,
    input      [6:0]     addr,
    input      [63:0]    wdata,
    output reg [63:0]    rdata,
    output reg           rvalid
);

    reg            ce_q;
    reg            we_q;
    reg  [6:0]     addr_q;
    reg  [63:0]    wdata_q;
    reg            read_q;
    wire [63:0]    macro_rdata;
    wire           macro_clk;

    // Macro input registers
    always @(posedge clk) begin
        if (reset) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= ce;
            we_q <= we;
        end
    end

    always @(posedge clk) begin
        if (ce) begin
            addr_q <= addr;
            wdata_q <= wdata;
        end
    end

    // Read data register
    always @(posedge clk) begin
        if (reset) begin
            read_q <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_q <= ce_q & ~we_q;
            rvalid <= read_q;
        end
    end

    always @(posedge clk) begin
        if (read_q) begin
            rdata <= macro_rdata;
        end
    end

    // Macro clock gate
    macro_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (ce_q),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce_q),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wdata_q),
        .rd_out  (macro_rdata)
    );

endmodule
