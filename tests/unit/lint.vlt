`verilator_config
// ==============================================================================
// lint.vlt
// Lint waivers for the core sources
// ==============================================================================

// The block-wide constants are shared by every unit that includes them.
lint_off -rule UNUSEDPARAM -file "*ibiza_gnn_defs.vh"

// The clock-gate cell model holds a latch by design.
lint_off -rule LATCH -file "*models/ICGx2_ASAP7_75t_L.v"

// The bank reads are timed by the gather select pipeline, not by rvalid.
lint_off -rule UNUSEDSIGNAL -file "*gnn_core.v" -match "*bank_rvalid*"

// Requantization outputs 16 bits, of which the pool keeps the low byte.
lint_off -rule UNUSEDSIGNAL -file "*pool.v" -match "*pooled_sum*"
