# ==============================================================================
# ibiza_gnn_3_1.toml
# Sign-off configuration of release 3.1 of the ibiza_gnn block
# ==============================================================================

include = "signoff/ibiza_gnn.limits.toml"
name    = "ibiza_gnn_3_1"
design  = "build/eco_3_1/design.json"

[vars]
flow = "build/flow_3_1"

[files]
synth = "$flow/synth/ibiza_gnn.v"
def   = "$flow/7_final.def"
gds   = "$flow/7_final.gds"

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
start  = "build/flow/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 3.1 joins spare gates of release 3.0 to the nets of the compare bit and moves pins between nets of the start, with wires on M2 to M5 and vias on V1 to V4, whose V1 landings sit on the cells' M1 pins; every cell, fill cell and clock sink stays, and every other layer keeps its wires and vias"
