// ==============================================================================
// reset_sync.v
// Reset synchronizer and registered fan-out
// ==============================================================================

module reset_sync #(
    parameter COPIES = 1
) (
    input                   clk,
    input                   rst_n,
    output reg [COPIES-1:0] reset,
    output                  port_reset
);

    reg meta;
    reg sync;

    // Two-flop synchronizer
    always @(posedge clk) begin
        meta <= rst_n;
        sync <= meta;
    end

    // Fan-out stage, one register per consumer group
    always @(posedge clk) begin
        reset <= {COPIES{~sync}};
    end

    // The port handshake registers clear from the synchronizer's last stage,
    // one edge ahead of the fan-out stage, so that the ports are quiet in the
    // cycle in which the internal reset asserts.
    assign port_reset = ~sync;

endmodule
