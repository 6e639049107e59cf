#!/bin/sh
# ==============================================================================
# run_core.sh
# Builds and runs the core testbench
# ==============================================================================
# Usage: tests/unit/run_core.sh [LANES] [SEED]

set -e
lanes=${1:-4}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core/lanes_$lanes
mkdir -p "$build"

python3 "$root/tests/unit/core_vectors.py" "$build/vectors" "$seed"

# Requantization alone
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module requant_tb \
    --Mdir "$build/requant" -o requant_tb \
    "$root/tests/unit/requant_tb.sv" "$root/rtl/requant.v" > "$build/requant.log" 2>&1 || { tail -30 "$build/requant.log"; exit 1; }
"$build/requant/requant_tb" | tee "$build/requant_run.log"
grep -q "REQUANT PASS" "$build/requant_run.log"

verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl" -GLANES="$lanes" --top-module gnn_core_tb \
    --Mdir "$build/obj" -o gnn_core_tb \
    "$root/tests/unit/gnn_core_tb.sv" \
    "$root"/rtl/gnn_core.v "$root"/rtl/sequencer.v "$root"/rtl/weight_broadcast.v \
    "$root"/rtl/node_lane.v "$root"/rtl/mac.v "$root"/rtl/requant.v \
    "$root"/rtl/gather_arbiter.v "$root"/rtl/gather_crossbar.v "$root"/rtl/gather_accumulate.v \
    "$root"/rtl/bank_write.v "$root"/rtl/pool.v "$root"/rtl/output_head.v \
    "$root"/rtl/sram_64x256.v "$root"/rtl/sram_256x128.v "$root"/rtl/sram_128x64.v \
    "$root"/rtl/clock_gate.v "$root"/rtl/models/*.v > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

(cd "$build" && ./obj/gnn_core_tb +vectors="$build/vectors" $PLUSARGS) | tee "$build/run.log"
grep -q "CORE PASS" "$build/run.log"
