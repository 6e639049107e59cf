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
// Event timing
// ------------------------------------------------------------------------------

localparam GROUPS        = (MAX_NODES + LANES - 1) / LANES;
localparam STALL_MAX     = (6 * LANES > 12) ? 6 * LANES - 12 : 0;
localparam BUILD_CYCLES  = 6 * MAX_NODES + 32;
localparam BUILD_EXTRA   = (BUILD_CYCLES > 16 * GROUPS) ? BUILD_CYCLES - 16 * GROUPS : 0;
localparam LATENCY       = 36000 / LANES;
localparam CMAX          = BUILD_EXTRA + 3 * GROUPS * (66 + STALL_MAX) + 224;
localparam ADMIT_AFTER   = 2 * CMAX + 40 - LATENCY;
localparam QUEUE_DEPTH   = 4;

// ------------------------------------------------------------------------------
// Gather schedule, phase-B cycles
// ------------------------------------------------------------------------------

localparam GATHER_START  = 19;
localparam M_HALF_FIRST  = 34;
localparam M_AFTER_GRANT = 4;

// ------------------------------------------------------------------------------
// Register set fields, packed as cfg_set[90:0]
// ------------------------------------------------------------------------------

localparam CFG_BITS      = 91;
localparam CFG_IN        = 0;
localparam CFG_POOL      = 65;
localparam CFG_OUT       = 70;
localparam CFG_THRESHOLD = 75;

// ------------------------------------------------------------------------------
// Layer shift fields of cfg_set
// ------------------------------------------------------------------------------

// Layer l holds shift_n, shift_s, shift_m and shift_u, five bits each, from bit
// CFG_LAYER + CFG_LAYER_STEP (l - 1).
localparam CFG_LAYER      = 5;
localparam CFG_LAYER_STEP = 20;
