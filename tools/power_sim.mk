# ==============================================================================
# power_sim.mk
# Simulator options of the power runs
# ==============================================================================

SIM               ?= poppy sim
POWER_SIM_THREADS ?= 4
POWER_SIM_SEED    ?= 1

# The idle run of the netlist is zero-delay. Flops and memories start from a
# seeded two-state value, because registers without reset would otherwise stay
# unknown and show no activity at all.
POWER_GATE_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) \
                     -initreg random:$(POWER_SIM_SEED) --x-initial 0
