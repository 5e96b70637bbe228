# Irvine-LPU build

BUILD ?= build
LANES ?= 2
THREADS ?= 4

.PHONY: all model
all:

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tb/bench.mk
-include flow/flow.mk
-include tb/scan/scan.mk
-include scripts/bus_plan.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))/model
