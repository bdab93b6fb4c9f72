# Simulator of the ECC bench, included by flow/ecc.mk

ECC_SIM_EXE ?= poppy
ECC_SIM_CORES ?= 0-2
ECC_SIM_THREADS ?= 1
ECC_SIM_TIMEOUT_S ?= 300

# One run in four states on the kit's functional SRAM models and its cell
# models, timing off. A run that hits the time limit ends with 124 and fails.
# $(1) file list, $(2) macros to define, $(3) more tops, $(4) plusargs
ecc_simulate = taskset -c $(ECC_SIM_CORES) timeout $(ECC_SIM_TIMEOUT_S) \
	$(ECC_SIM_EXE) sim -f $(1) -DFUNCTIONAL $(addprefix -D,$(2)) -nospecify \
	--top ecc_tb $(addprefix --top ,$(3)) --threads $(ECC_SIM_THREADS) --build-threads $(ECC_SIM_THREADS) $(4)
