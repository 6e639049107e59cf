// ==============================================================================
// idle_tb.sv
// Idle activity of the netlist after reset and map clear
// ==============================================================================

`timescale 1ns/1ps

module idle_tb;

    localparam RESET_CYCLES = 16;
    localparam SETTLE       = 64;

    // ------------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    wire        m_axis_tvalid;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire [15:0] scan_out;

    ibiza_gnn dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (64'd0),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast)
    );

    // ------------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------------

    real period_ns;
    real high_ns;
    real low_ns;

    // Same split of the period as the workload testbench
    initial begin
        integer period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ns = (period_ps / 2) / 1000.0;
        low_ns = (period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------------
    // Reset, map clear, idle window
    // ------------------------------------------------------------------------------

    integer window;
    integer clear_limit;
    integer cycle;
    integer wait_cycles;
    reg [1023:0] vcd;

    // The first beat after reset is discarded by the design, so one beat with
    // s_axis_tlast is offered until it is taken. It is taken only once the map
    // clear has finished.
    initial begin
        if (!$value$plusargs("window=%d", window)) window = 2000;
        if (!$value$plusargs("clear_limit=%d", clear_limit)) clear_limit = 1000;
        if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";

        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= 1'b1;

        // Ready is a register, so it is read at the falling edge
        wait_cycles = 0;
        @(negedge clk);
        while (s_axis_tready !== 1'b1) begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > clear_limit) begin
                $display("IDLE FAIL: s_axis_tready stayed low for %0d cycles after reset", clear_limit);
                $fatal(1, "map clear did not finish");
            end
            @(negedge clk);
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        $display("idle: map clear done, beat taken %0d cycles after reset", wait_cycles);

        repeat (SETTLE) @(posedge clk);

        // The power analysis takes activity from the pins of each cell scope,
        // so the dump goes one level below the netlist's own nets.
        $dumpfile(vcd);
        $dumpvars(2, dut);
        $display("idle: window of %0d cycles from %0t ps", window, $time);
        for (cycle = 0; cycle < window; cycle = cycle + 1) begin
            @(posedge clk);
            if (m_axis_tvalid !== 1'b0) begin
                $display("IDLE FAIL: the design left idle in window cycle %0d", cycle);
                $fatal(1, "not idle");
            end
        end
        $dumpflush;
        $display("idle: window ends at %0t ps", $time);
        $display("IDLE PASS: %0d idle cycles at %0.3f ns", window, period_ns);
        $finish;
    end

endmodule
