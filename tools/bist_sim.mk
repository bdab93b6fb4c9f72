# Simulator of the memory BIST bench, included by flow/bist.mk

BIST_SIM_EXE ?= poppy
BIST_SIM_CORES ?= 0-2
BIST_SIM_THREADS ?= 1
BIST_SIM_TIMEOUT_S ?= 900

# One run in four states on the kit's functional SRAM models and its cell
# models, timing off. A run that hits the time limit ends with 124 and fails.
# $(1) file list, $(2) macros to define, $(3) more tops, $(4) plusargs
bist_simulate = taskset -c $(BIST_SIM_CORES) timeout $(BIST_SIM_TIMEOUT_S) \
	$(BIST_SIM_EXE) sim -f $(1) -DFUNCTIONAL $(addprefix -D,$(2)) -nospecify \
	--top bist_tb $(addprefix --top ,$(3)) --threads $(BIST_SIM_THREADS) --build-threads $(BIST_SIM_THREADS) $(4)
