// ==============================================================================
// ibiza_gnn.v
// Top level of the Ibiza-GNN event classifier
// ==============================================================================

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

    /* verilator lint_off UNUSEDPARAM */
`include "ibiza_gnn_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------------
    // Scan, stitched after placement
    // ------------------------------------------------------------------------------

    assign scan_out = 16'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------------

    localparam RESET_INPUT   = 0;
    localparam RESET_CONFIG  = 1;
    localparam RESET_BUILDER = 2;
    localparam RESET_CORE    = 3;
    localparam RESET_QUEUE   = 4;
    localparam RESET_OUTPUT  = 5;

    wire [5:0] reset;
    wire       port_reset;

    reset_sync #(
        .COPIES (6)
    ) u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset      (reset),
        .port_reset (port_reset)
    );

    // ------------------------------------------------------------------------------
    // Nets between the units
    // ------------------------------------------------------------------------------

    wire         header_valid;
    wire         header_last;
    wire [47:0]  header_tag;
    wire         header_error;
    wire         header_ok;
    wire         clear_done;
    wire         pixel_valid;
    wire         pixel_last;
    wire [39:0]  pixel_data;
    wire         config_valid;
    wire         config_first;
    wire         config_last;
    wire [63:0]  config_data;

    wire         active_set;
    wire         configured;
    wire         config_hold;
    wire         config_error;
    wire         sample;
    wire [90:0]  cfg_set0;
    wire [90:0]  cfg_set1;
    wire         loader_we;
    wire         loader_set;
    wire [7:0]   loader_addr;
    wire [127:0] loader_wdata;

    wire         tail_valid;
    wire         tail_overflow;
    wire         tail_dropped;
    wire         result_set;
    wire         queue_full;
    wire         pop;
    wire [3:0]   entry_ready;
    wire [3:0]   entry_late;
    wire [255:0] entry_head;
    wire [255:0] entry_scores;

    wire         event_valid;
    wire         event_ready;
    wire         event_copy;
    wire [7:0]   event_nodes;
    wire         event_set;
    wire         event_configured;
    wire [1:0]   lists_ready;
    wire         core_admit;
    wire         core_active;
    wire         core_copy;
    wire         core_set;
    wire         core_feat_ce;
    wire         core_feat_we;
    wire [7:0]   core_feat_addr;
    wire [127:0] core_feat_wdata;
    wire         core_nbr_ce;
    wire [6:0]   core_nbr_addr;
    wire         core_wgt_ce;
    wire [7:0]   core_wgt_addr;
    wire         result_valid;
    wire [15:0]  result_score0;
    wire [15:0]  result_score1;
    wire         result_trigger;
    wire [15:0]  result_cycles;

    wire [1:0]   builder_map_ce;
    wire [1:0]   builder_map_we;
    wire [15:0]  builder_map_addr;
    wire [255:0] builder_map_wdata;
    wire [1:0]   builder_feat_ce;
    wire [1:0]   builder_feat_we;
    wire [15:0]  builder_feat_addr;
    wire [255:0] builder_feat_wdata;
    wire [1:0]   builder_nbr_ce;
    wire [1:0]   builder_nbr_we;
    wire [13:0]  builder_nbr_addr;
    wire [127:0] builder_nbr_wdata;

    wire [255:0] map_rdata;
    wire [255:0] feat_rdata;
    wire [127:0] nbr_rdata;
    wire [255:0] wgt_rdata;

    // ------------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------------

    stream_in u_stream_in (
        .clk           (clk),
        .reset         (reset[RESET_INPUT]),
        .port_reset    (port_reset),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .clear_done    (clear_done),
        .header_ok     (header_ok),
        .queue_full    (queue_full),
        .core_admit    (core_admit),
        .config_hold   (config_hold),
        .config_error  (config_error),
        .header_valid  (header_valid),
        .header_last   (header_last),
        .header_tag    (header_tag),
        .header_error  (header_error),
        .pixel_valid   (pixel_valid),
        .pixel_last    (pixel_last),
        .pixel_data    (pixel_data),
        .config_valid  (config_valid),
        .config_first  (config_first),
        .config_last   (config_last),
        .config_data   (config_data)
    );

    // ------------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------------

    config_loader #(
        .LANES (LANES)
    ) u_config (
        .clk          (clk),
        .reset        (reset[RESET_CONFIG]),
        .scan_en      (scan_en),
        .config_valid (config_valid),
        .config_first (config_first),
        .config_last  (config_last),
        .config_data  (config_data),
        .header_valid (header_valid),
        .result_valid (result_valid),
        .result_set   (result_set),
        .active_set   (active_set),
        .configured   (configured),
        .config_hold  (config_hold),
        .config_error (config_error),
        .sample       (sample),
        .cfg_set0     (cfg_set0),
        .cfg_set1     (cfg_set1),
        .wgt_we       (loader_we),
        .wgt_set      (loader_set),
        .wgt_addr     (loader_addr),
        .wgt_wdata    (loader_wdata)
    );

    // ------------------------------------------------------------------------------
    // Graph construction
    // ------------------------------------------------------------------------------

    graph_builder u_builder (
        .clk               (clk),
        .reset             (reset[RESET_BUILDER]),
        .header_valid      (header_valid),
        .header_last       (header_last),
        .header_set        (active_set),
        .header_configured (configured),
        .pixel_valid       (pixel_valid),
        .pixel_last        (pixel_last),
        .pixel_data        (pixel_data),
        .in_shift0         (cfg_set0[4:0]),
        .in_shift1         (cfg_set1[4:0]),
        .header_ok         (header_ok),
        .clear_done        (clear_done),
        .tail_valid        (tail_valid),
        .tail_overflow     (tail_overflow),
        .tail_dropped      (tail_dropped),
        .event_valid       (event_valid),
        .event_ready       (event_ready),
        .event_copy        (event_copy),
        .event_nodes       (event_nodes),
        .event_set         (event_set),
        .event_configured  (event_configured),
        .lists_ready       (lists_ready),
        .result_valid      (result_valid),
        .result_set        (result_set),
        .map_ce            (builder_map_ce),
        .map_we            (builder_map_we),
        .map_addr          (builder_map_addr),
        .map_wdata         (builder_map_wdata),
        .map_rdata         (map_rdata),
        .feat_ce           (builder_feat_ce),
        .feat_we           (builder_feat_we),
        .feat_addr         (builder_feat_addr),
        .feat_wdata        (builder_feat_wdata),
        .nbr_ce            (builder_nbr_ce),
        .nbr_we            (builder_nbr_we),
        .nbr_addr          (builder_nbr_addr),
        .nbr_wdata         (builder_nbr_wdata),
        .nbr_position      ({nbr_rdata[125:120], nbr_rdata[117:112], nbr_rdata[61:56], nbr_rdata[53:48]})
    );

    // ------------------------------------------------------------------------------
    // Compute core
    // ------------------------------------------------------------------------------

    gnn_core #(
        .LANES (LANES)
    ) u_core (
        .clk              (clk),
        .reset            (reset[RESET_CORE]),
        .scan_en          (scan_en),
        .event_valid      (event_valid),
        .event_copy       (event_copy),
        .event_nodes      (event_nodes),
        .event_set        (event_set),
        .event_configured (event_configured),
        .lists_ready      (lists_ready),
        .cfg_set0         (cfg_set0),
        .cfg_set1         (cfg_set1),
        .feat_rdata       (core_copy ? feat_rdata[255:128] : feat_rdata[127:0]),
        .nbr_rdata        (core_copy ? nbr_rdata[127:64] : nbr_rdata[63:0]),
        .wgt_rdata        (core_set ? wgt_rdata[255:128] : wgt_rdata[127:0]),
        .event_ready      (event_ready),
        .core_admit       (core_admit),
        .core_active      (core_active),
        .core_copy        (core_copy),
        .core_set         (core_set),
        .feat_ce          (core_feat_ce),
        .feat_we          (core_feat_we),
        .feat_addr        (core_feat_addr),
        .feat_wdata       (core_feat_wdata),
        .nbr_ce           (core_nbr_ce),
        .nbr_addr         (core_nbr_addr),
        .wgt_ce           (core_wgt_ce),
        .wgt_addr         (core_wgt_addr),
        .result_valid     (result_valid),
        .result_score0    (result_score0),
        .result_score1    (result_score1),
        .result_trigger   (result_trigger),
        .result_cycles    (result_cycles)
    );

    // ------------------------------------------------------------------------------
    // Per-copy memories
    // ------------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_copy
            // The core takes the neighbor port only once the lists are built,
            // because the builder still writes them while the core runs the
            // first projection phase of the same copy.
            wire core_here = core_active & (core_copy == c);
            wire core_nbr  = core_here & lists_ready[c];

            wire         feat_ce    = core_here ? core_feat_ce : builder_feat_ce[c];
            wire         feat_we    = core_here ? core_feat_we : builder_feat_we[c];
            wire [7:0]   feat_addr  = core_here ? core_feat_addr : builder_feat_addr[8*c +: 8];
            wire [127:0] feat_wdata = core_here ? core_feat_wdata : builder_feat_wdata[128*c +: 128];
            wire         nbr_ce     = core_nbr ? core_nbr_ce : builder_nbr_ce[c];
            wire         nbr_we     = core_nbr ? 1'b0 : builder_nbr_we[c];
            wire [6:0]   nbr_addr   = core_nbr ? core_nbr_addr : builder_nbr_addr[7*c +: 7];

            /* verilator lint_off UNUSEDSIGNAL */
            wire feat_rvalid;
            wire map_rvalid;
            wire nbr_rvalid;
            /* verilator lint_on UNUSEDSIGNAL */

            sram_256x128 u_features (
                .clk     (clk),
                .reset   (reset[RESET_BUILDER]),
                .scan_en (scan_en),
                .ce      (feat_ce),
                .we      (feat_we),
                .addr    (feat_addr),
                .wdata   (feat_wdata),
                .rdata   (feat_rdata[128*c +: 128]),
                .rvalid  (feat_rvalid)
            );

            sram_256x128 u_map (
                .clk     (clk),
                .reset   (reset[RESET_BUILDER]),
                .scan_en (scan_en),
                .ce      (builder_map_ce[c]),
                .we      (builder_map_we[c]),
                .addr    (builder_map_addr[8*c +: 8]),
                .wdata   (builder_map_wdata[128*c +: 128]),
                .rdata   (map_rdata[128*c +: 128]),
                .rvalid  (map_rvalid)
            );

            sram_128x64 u_neighbors (
                .clk     (clk),
                .reset   (reset[RESET_BUILDER]),
                .scan_en (scan_en),
                .ce      (nbr_ce),
                .we      (nbr_we),
                .addr    (nbr_addr),
                .wdata   (builder_nbr_wdata[64*c +: 64]),
                .rdata   (nbr_rdata[64*c +: 64]),
                .rvalid  (nbr_rvalid)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Per-set weight memories
    // ------------------------------------------------------------------------------

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            wire core_here = core_active & (core_set == s);

            wire       wgt_ce   = core_here ? core_wgt_ce : (loader_we & (loader_set == s));
            wire       wgt_we   = ~core_here & loader_we & (loader_set == s);
            wire [7:0] wgt_addr = core_here ? core_wgt_addr : loader_addr;

            /* verilator lint_off UNUSEDSIGNAL */
            wire wgt_rvalid;
            /* verilator lint_on UNUSEDSIGNAL */

            sram_256x128 u_weights (
                .clk     (clk),
                .reset   (reset[RESET_CONFIG]),
                .scan_en (scan_en),
                .ce      (wgt_ce),
                .we      (wgt_we),
                .addr    (wgt_addr),
                .wdata   (loader_wdata),
                .rdata   (wgt_rdata[128*s +: 128]),
                .rvalid  (wgt_rvalid)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Results and output
    // ------------------------------------------------------------------------------

    result_queue #(
        .LANES (LANES)
    ) u_queue (
        .clk                  (clk),
        .reset                (reset[RESET_QUEUE]),
        .reserve              (header_valid),
        .reserve_tag          (header_tag),
        .reserve_unconfigured (~configured),
        .reserve_error        (header_error),
        .reserve_sampled      (sample),
        .tail_valid           (tail_valid),
        .tail_overflow        (tail_overflow),
        .tail_dropped         (tail_dropped),
        .result_valid         (result_valid),
        .result_score0        (result_score0),
        .result_score1        (result_score1),
        .result_trigger       (result_trigger),
        .result_cycles        (result_cycles),
        .pop                  (pop),
        .full                 (queue_full),
        .entry_ready          (entry_ready),
        .entry_late           (entry_late),
        .entry_head           (entry_head),
        .entry_scores         (entry_scores)
    );

    stream_out u_stream_out (
        .clk           (clk),
        .reset         (reset[RESET_OUTPUT]),
        .port_reset    (port_reset),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .entry_ready   (entry_ready),
        .entry_late    (entry_late),
        .entry_head    (entry_head),
        .entry_scores  (entry_scores),
        .pop           (pop)
    );

endmodule
