// ==============================================================================
// ready_stub.v
// Stand-in block that accepts every input beat
// ==============================================================================

// After 400 cycles s_axis_tready stays high, so a testbench run against it
// must report beats accepted in consecutive cycles.
module ibiza_gnn #(
    parameter LANES = 3
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out,

    input         s_axis_tvalid,
    output        s_axis_tready,
    input  [63:0] s_axis_tdata,
    input         s_axis_tlast,
    input         s_axis_tuser,

    output        m_axis_tvalid,
    input         m_axis_tready,
    output [63:0] m_axis_tdata,
    output        m_axis_tlast
);

    reg [11:0] count = 12'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 12'd0;
        end else if (count != 12'hfff) begin
            count <= count + 12'd1;
        end
    end

    assign s_axis_tready = (count > 12'd400);
    assign scan_out      = 16'd0;
    assign m_axis_tvalid = 1'b0;
    assign m_axis_tdata  = 64'd0;
    assign m_axis_tlast  = 1'b0;

endmodule
