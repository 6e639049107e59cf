# ==============================================================================
# ibiza_gnn.toml
# Sign-off configuration of the ibiza_gnn block
# ==============================================================================

include = "signoff/ibiza_gnn.limits.toml"
design  = "design.json"

# The flow folder can be set on the command line (-D flow=FOLDER) for a trial
# layout beside the release build.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/ibiza_gnn.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The scan ports carry no functional data, but the functional constraints keep
# them timed, at a budget of their own.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Clock offsets
# ------------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_stream_out.m_axis_*"]
reason = "the east output registers take one more clock buffer, so that m_axis_tready, whose budget counts from the mean arrival, reaches their load enables later in the cycle; they stay within the port register skew limit"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized by two flops before its fan-out"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the same two-flop synchronizer in the shift mode, whose constraints no longer hold scan_en"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/release_3_1/build/flow_3_1/7_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 is laid out anew from its RTL at the outline, pin shapes and pin order of release 3.1, so that it can take its place in the chip"
