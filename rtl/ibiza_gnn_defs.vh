// ==============================================================================
// ibiza_gnn_defs.vh
// Block-wide constants of Ibiza-GNN
// ==============================================================================

// ------------------------------------------------------------------------------
// Network
// ------------------------------------------------------------------------------

localparam FEATURES      = 16;
localparam MAX_NODES     = 128;
localparam LAYERS        = 3;
localparam WEIGHT_WORDS  = 237;

// ------------------------------------------------------------------------------
// Event timing, for LANES = 4
// ------------------------------------------------------------------------------

localparam LATENCY       = 36000 / LANES;
localparam CMAX          = 7900;
localparam ADMIT_AFTER   = 2 * CMAX + 40 - LATENCY;
localparam QUEUE_DEPTH   = 4;

// ------------------------------------------------------------------------------
// Gather schedule, phase-B cycles
// ------------------------------------------------------------------------------

localparam GATHER_START  = 18;
localparam M_HALF_FIRST  = 32;
localparam M_AFTER_GRANT = 3;

// ------------------------------------------------------------------------------
// Register set fields, packed as cfg_set[90:0]
// ------------------------------------------------------------------------------

localparam CFG_BITS      = 91;
localparam CFG_IN        = 0;
localparam CFG_POOL      = 65;
localparam CFG_OUT       = 70;
localparam CFG_THRESHOLD = 75;
