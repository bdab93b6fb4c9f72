# Clock insertion delay and skew across the levels, included by the top Makefile
#
# Reads the netlists and parasitics that flat-views leaves in $(FLAT_DIR),
# one corner a session, and fails on any clock pin that it cannot time.

CLOCK_THREADS ?= 2
CLOCK_CPUS ?= 0-$(shell expr $(CLOCK_THREADS) - 1)
CLOCK_DIR ?= build/clock
CLOCK_CORNERS ?= slow typ fast
CLOCK_SDC ?= constraints/evb_func.sdc

# Limits of the specification (Europa-EVB event builder: specification,
# Timing, Clock insertion delay and skew), from the core_clk pin to every
# flop and macro clock pin, measured flat
CLOCK_MAX_INSERTION := 5.1
CLOCK_MAX_SKEW := 0.7

CLOCK_LIBS_slow = $(FLAT_LIBS_slow)
CLOCK_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CLOCK_LIBS_fast = $(FLAT_LIBS_fast)

# one session: $(1) output folder, $(2) corner, $(3) slice parasitics
clock_session = CLOCK_OUT=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(CLOCK_LIBS_$(2))" \
	CLOCK_SLICE_NETLIST=$(FLAT_DIR)/slice/evb_slice.v CLOCK_TOP_NETLIST=$(FLAT_DIR)/evb/evb_top.v \
	CLOCK_SLICE_SPEF=$(3) CLOCK_TOP_SPEF=$(FLAT_DIR)/evb/evb_top_$(2).spef CLOCK_SDC=$(CLOCK_SDC) \
	CLOCK_STAGE_slice=$(FLAT_STAGE_slice) CLOCK_STAGE_evb=$(FLAT_STAGE_evb) \
	CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_THREADS=$(CLOCK_THREADS) \
	taskset -c $(CLOCK_CPUS) $(PNR_EXE) -exit scripts/clock_latency.tcl >$(1).log 2>&1

.PHONY: clock-latency clock-latency-bad

# Every corner runs, and any that fails fails the target at the end
clock-latency: flat-views
	@start=$$(date +%s); failed=""; \
	mkdir -p $(CLOCK_DIR); \
	$(foreach corner,$(CLOCK_CORNERS),\
	    rm -rf $(CLOCK_DIR)/$(corner); \
	    $(call clock_session,$(CLOCK_DIR)/$(corner),$(corner),$(FLAT_DIR)/slice/evb_slice_$(corner).spef) \
	        || failed="$$failed $(corner)"; \
	    if [ -f $(CLOCK_DIR)/$(corner)/summary.txt ]; then cat $(CLOCK_DIR)/$(corner)/summary.txt; \
	    else tail -n 20 $(CLOCK_DIR)/$(corner).log; fi;) \
	echo "clock latency: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "clock latency failed:$$failed"; exit 1; fi

# The faulty case must fail on the leaf clock net that it slows: a copy of
# the slice's parasitics with the resistance of that net raised 20,000 times
CLOCK_BAD = tests/cases/clock_bad
CLOCK_BAD_DIR = build/clock_bad
CLOCK_BAD_NET = clknet_leaf_161_core_clk

clock-latency-bad: flat-views
	rm -rf $(CLOCK_BAD_DIR)
	mkdir -p $(CLOCK_BAD_DIR)
	awk -v net=$(CLOCK_BAD_NET) -v scale=100000 -f $(CLOCK_BAD)/slow_net.awk \
	    $(FLAT_DIR)/slice/evb_slice_slow.spef >$(CLOCK_BAD_DIR)/evb_slice.spef
	@if $(call clock_session,$(CLOCK_BAD_DIR)/slow,slow,$(CLOCK_BAD_DIR)/evb_slice.spef); then \
	    echo "slowed leaf net: clock latency passed"; exit 1; fi; \
	grep '^MISS core_clk insertion .*(net u_slice[0-3]/$(CLOCK_BAD_NET))' $(CLOCK_BAD_DIR)/slow/summary.txt \
	    || { echo "slowed leaf net: failed for another reason"; tail -n 20 $(CLOCK_BAD_DIR)/slow.log; exit 1; }
	@echo "faulty case fails as expected"
