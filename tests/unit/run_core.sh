#!/bin/sh
# ==============================================================================
# run_core.sh
# Builds and runs the requantization and core testbenches
# ==============================================================================
# Usage: tests/unit/run_core.sh [LANES] [SEED]
#
# The benches are built and run by `make unit` (tools/unit.mk). PLUSARGS in the
# environment goes to the core run (+trace, +writes).

set -e
lanes=${1:-3}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)

exec make -C "$root" --no-print-directory unit UNIT_LANES="$lanes" UNIT_SEED="$seed"
