// ==============================================================================
// bench.f
// Design, memory models and testbench for simulator runs
// ==============================================================================
-I rtl
-f rtl/files.f
rtl/models/fakeram7_128x64.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeram_256x128.v
rtl/models/ICGx2_ASAP7_75t_L.v
rtl/models/ICGx8DC_ASAP7_75t_L.v
tb/ibiza_gnn_tb.sv
