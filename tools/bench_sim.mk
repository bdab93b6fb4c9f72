# Simulator of the top's bench outside sign-off, included by flow/metal_src.mk

BENCH_SIM_EXE ?= poppy
BENCH_SIM_THREADS ?= 2
BENCH_SIM_TIMEOUT_S ?= 300

# Kit models: the SRAMs in their functional view, and the cells for the
# clock gates of the RTL
BENCH_SIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SIM_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SIM_CELL_DIR)/sg13g2_udp.v $(BENCH_SIM_CELL_DIR)/sg13g2_stdcell.v

# One run in four states, timing off: $(1) bench top, $(2) file list, $(3)
# plusargs, $(4) log. The bench reports its checks in the log and the
# simulator exits 0 either way, so the caller reads the log. A run that hits
# the time limit ends with 124.
bench_simulate = timeout $(BENCH_SIM_TIMEOUT_S) $(BENCH_SIM_EXE) sim -f $(2) -DFUNCTIONAL -nospecify \
	--top $(1) --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) $(3) >$(4) 2>&1
