rtl/clock_gate.v
rtl/macro_clock_gate.v
rtl/reset_sync.v
rtl/sram_64x256.v
rtl/sram_256x128.v
rtl/sram_128x64.v
rtl/requant.v
rtl/mac.v
rtl/node_lane.v
rtl/weight_broadcast.v
rtl/gather_arbiter.v
rtl/gather_crossbar.v
rtl/gather_accumulate.v
rtl/bank_write.v
rtl/pool.v
rtl/output_head.v
rtl/sequencer.v
rtl/gnn_core.v
rtl/stream_in.v
rtl/config_loader.v
rtl/graph_builder.v
rtl/result_queue.v
rtl/stream_out.v
rtl/ibiza_gnn.v
