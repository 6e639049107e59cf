# ==============================================================================
# ibiza_gnn_compact.limits.toml
# Sign-off limits of the compact Ibiza-GNN outline
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 160000          # ceiling, twice the planned 80,000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# 1.50 GHz grade (release 3.0); release 2.0 was closed at 0.709 ns
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# West stream, both directions
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# East stream, both directions
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 3.0
fakeram7_128x64 = 3.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained mean cycles per event, back-to-back 128-pixel events (FIGURE event_cycles)
[[goal]]
figure = "bench_event_cycles"
max    = 23500

# Last input beat to first decision beat, times the lane count (FIGURE latency_cycles, FIGURE lanes)
[[goal]]
figure = "latency_lane_cycles"
value  = "bench_latency_cycles * bench_lanes"
max    = 36000

# Conflict-free gather, request to accumulator (FIGURE gather_cycles)
[[goal]]
figure = "bench_gather_cycles"
max    = 5

# Power at TT on the sustained workload, the budget of release 2.0 kept at 1.50 GHz
[[goal]]
figure = "power_mw"
max    = 110

# Compact outline, twice as wide as tall: at least 10% below the frozen outline's 54,606 um2
[[goal]]
figure = "die_area_um2"
max    = 49145
