# Scan shift simulation through every chain, included by the top Makefile

include tools/scan_sim.mk

SCAN_DIR := build/scan
SCAN_BENCH := tests/scan/scan_tb.sv
SCAN_TRACE := python3 tests/scan/scan_chains.py
SCAN_BAD_CASE := tests/cases/scan_bad

# Cell and SRAM models of the kit
SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS := $(SCAN_CELL_MODELS)/sg13g2_udp.v $(SCAN_CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# The routed slice, and the routed top with the routed slice in all four places
SCAN_NETLIST_slice := build/slice/final/evb_slice.v
SCAN_NETLIST_evb := build/evb/final/evb_top.v
SCAN_NETLISTS_slice := $(SCAN_NETLIST_slice)
SCAN_NETLISTS_evb := $(SCAN_NETLIST_slice) $(SCAN_NETLIST_evb)
SCAN_BLOCKS_evb := --block evb_slice=$(SCAN_NETLIST_slice)
SCAN_DEFINES_evb := SCAN_TOP

# Chain lengths of level $(1) traced in its netlist, and the file list with
# netlists $(3), in folder $(2)
define scan_prepare
	rm -rf $(2)
	mkdir -p $(2)
	$(SCAN_TRACE) $(SCAN_NETLIST_$(1)) --top $(TOP_$(1)) $(SCAN_BLOCKS_$(1)) \
	    --plusargs $(2)/chains.args >$(2)/chains.txt || { cat $(2)/chains.txt; exit 1; }
	cat $(2)/chains.txt
	printf '%s\n' $(SCAN_MODELS) $(3) $(SCAN_BENCH) >$(2)/files.f
endef

scan_run = $(call scan_simulate,$(1)/files.f,$(1)/chains.args,$(SCAN_DEFINES_$(2))) >$(1)/sim.log 2>&1

.PHONY: scan-shift scan-shift-slice scan-shift-evb scan-shift-bad

scan-shift: scan-shift-slice scan-shift-evb scan-shift-bad

scan-shift-slice: $(SCAN_NETLISTS_slice)
scan-shift-evb: $(SCAN_NETLISTS_evb)

scan-shift-slice scan-shift-evb: scan-shift-%:
	$(call scan_prepare,$*,$(SCAN_DIR)/$*,$(SCAN_NETLISTS_$*))
	@start=$$(date +%s); status=0; $(call scan_run,$(SCAN_DIR)/$*,$*) || status=$$?; \
	grep -h '^chain\|^scan shift\|ERROR' $(SCAN_DIR)/$*/sim.log; \
	echo "scan shift of $*: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A slice whose one scan input is tied low must fail on exactly the chain
# that the trace finds broken, against the lengths of the intact netlist
scan-shift-bad: $(SCAN_NETLIST_slice)
	$(call scan_prepare,slice,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/evb_slice.v)
	sed -f $(SCAN_BAD_CASE)/scan_in_low.sed $(SCAN_NETLIST_slice) >$(SCAN_DIR)/bad/evb_slice.v
	test $$(diff $(SCAN_NETLIST_slice) $(SCAN_DIR)/bad/evb_slice.v | grep -c '^>') -eq 1
	@if $(SCAN_TRACE) $(SCAN_DIR)/bad/evb_slice.v --top evb_slice >$(SCAN_DIR)/bad/broken.txt; then \
	    echo "tied scan input: no chain traced as broken"; exit 1; fi; \
	grep broken $(SCAN_DIR)/bad/broken.txt; \
	test $$(grep -c broken $(SCAN_DIR)/bad/broken.txt) -eq 1 || exit 1; \
	chain=$$(sed -n 's/^chain *\([0-9]*\):.*broken.*/\1/p' $(SCAN_DIR)/bad/broken.txt); \
	if $(call scan_run,$(SCAN_DIR)/bad,slice); then echo "tied scan input: scan shift passed"; exit 1; fi; \
	grep -h '^chain\|ERROR' $(SCAN_DIR)/bad/sim.log; \
	grep -q 'scan shift failed on 1 of 4 chains' $(SCAN_DIR)/bad/sim.log \
	    || { echo "tied scan input: failed for another reason"; tail -n 20 $(SCAN_DIR)/bad/sim.log; exit 1; }; \
	grep -Eq "^chain +$$chain: .* [1-9][0-9]* wrong" $(SCAN_DIR)/bad/sim.log \
	    || { echo "tied scan input: chain $$chain did not fail"; exit 1; }; \
	echo "tied scan input: chain $$chain fails as expected"
