// ==============================================================================
// port_trace.sv
// Port values of the top level at every rising edge
// ==============================================================================

module port_trace (
    input        clk,
    input        rst_n,
    input        scan_en,
    input [15:0] scan_in,
    input [15:0] scan_out,
    input        s_axis_tvalid,
    input        s_axis_tready,
    input [63:0] s_axis_tdata,
    input        s_axis_tlast,
    input        s_axis_tuser,
    input        m_axis_tvalid,
    input        m_axis_tready,
    input [63:0] m_axis_tdata,
    input        m_axis_tlast
);

    // The clocking block samples every port in the preponed region, just
    // before the rising edge, so neither the design's updates at the edge nor
    // the testbench's drives at the falling edge can race with the trace.
    clocking edge_sample @(posedge clk);
        input clk, rst_n, scan_en, scan_in, scan_out;
        input s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tlast, s_axis_tuser;
        input m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tlast;
    endclocking

    string  trace_file;
    integer trace;
    integer edges;

    initial begin
        trace = 0;
        edges = 0;
        if ($value$plusargs("port_trace=%s", trace_file)) begin
            trace = $fopen(trace_file, "w");
            if (trace == 0) $fatal(1, "port trace: cannot open %s", trace_file);
            $fdisplay(trace, "# ports of ibiza_gnn before each rising edge, written by tests/xcheck/port_trace.sv");
            $fdisplay(trace, "%s%s%s", "# edge clk rst_n scan_en scan_in scan_out ",
                      "s_axis_tvalid s_axis_tready s_axis_tdata s_axis_tlast s_axis_tuser ",
                      "m_axis_tvalid m_axis_tready m_axis_tdata m_axis_tlast");
        end
    end

    always @(edge_sample) begin
        if (trace != 0) begin
            $fdisplay(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", edges,
                      edge_sample.clk, edge_sample.rst_n, edge_sample.scan_en,
                      edge_sample.scan_in, edge_sample.scan_out,
                      edge_sample.s_axis_tvalid, edge_sample.s_axis_tready,
                      edge_sample.s_axis_tdata, edge_sample.s_axis_tlast,
                      edge_sample.s_axis_tuser, edge_sample.m_axis_tvalid,
                      edge_sample.m_axis_tready, edge_sample.m_axis_tdata,
                      edge_sample.m_axis_tlast);
        end
        edges = edges + 1;
    end

    final begin
        if (trace != 0) begin
            $fclose(trace);
            $display("port trace: %0d edges written to %s", edges, trace_file);
        end
    end

endmodule

bind ibiza_gnn port_trace u_port_trace (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
);
