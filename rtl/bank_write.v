// ==============================================================================
// bank_write.v
// Projection writes and gather reads at the banks
// ==============================================================================

module bank_write #(
    parameter LANES = 3
) (
    // Projections in the lane result registers
    input      [256*LANES-1:0] lane_result,
    input                      write,
    input      [6:0]           group,
    input      [7:0]           node_count,
    input      [1:0]           region,

    // Gather reads
    input      [7:0]           read_ce,
    input      [47:0]          read_addr,

    // Bank wrapper inputs
    output     [7:0]           bank_ce,
    output     [7:0]           bank_we,
    output     [47:0]          bank_addr,
    output     [2047:0]        bank_wdata
);

    // Group g writes node g LANES + k from lane k into bank (g LANES + k) mod 8.
    // For LANES = 2 or 4 every bank has one fixed source lane, so the lane
    // index below reduces to a constant.
    localparam [7:0] LANE_COUNT = LANES[7:0];
    localparam [2:0] LANE_MOD   = LANES[2:0];

    wire [7:0]   base = group * LANE_COUNT;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [2:0]   offset     = b[2:0] - base[2:0];
            wire [2:0]   lane_index = offset % LANE_MOD;
            wire [7:0]   node       = base + {5'd0, offset};
            wire         selected   = write & ({1'b0, offset} < LANE_COUNT[3:0]) & (node < node_count);

            assign bank_ce[b]                  = selected | read_ce[b];
            assign bank_we[b]                  = selected;
            assign bank_addr[6*b+5:6*b]        = selected ? {region, node[6:3]} : read_addr[6*b+5:6*b];
            assign bank_wdata[256*b+255:256*b] = lane_result[256*lane_index +: 256];
        end
    endgenerate

endmodule
