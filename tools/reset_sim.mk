# Four-state reset simulation of the top, included by tools.mk

RESET_SIM_EXE ?= poppy
RESET_SIM_THREADS ?= 2
RESET_SIM_SEED ?= 1
RESET_SIM_PIN = taskset -c 0-$$(($(RESET_SIM_THREADS) - 1))

RESET_BENCH := tests/reset/evb_reset_tb.sv
RESET_BENCH_TOP := evb_reset_tb
RESET_BUILD := build/reset_xcheck
RESET_NETLIST := build/slice/final/evb_slice.v
RESET_BAD_CASE := tests/cases/reset_bad

# Kit models: the SRAMs in their functional view, and the cells for the
# clock gates of the RTL and for the routed slice
RESET_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(RESET_CELL_DIR)/sg13g2_udp.v $(RESET_CELL_DIR)/sg13g2_stdcell.v

# Four-state run in folder $(1) of design files $(2). Exit 1 is a failed
# check, and a run that ends without the pass line fails as well.
define reset_sim
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2) $(RESET_MODELS) $(RESET_BENCH); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(1)/files.f
	@start=$$(date +%s); status=0; \
	$(RESET_SIM_PIN) $(RESET_SIM_EXE) sim -DFUNCTIONAL -nospecify --threads $(RESET_SIM_THREADS) \
	    -f $(1)/files.f --top $(RESET_BENCH_TOP) --seed $(RESET_SIM_SEED) >$(1)/sim.log 2>&1 || status=$$?; \
	grep -h 'ERROR\|reset check' $(1)/sim.log | head -n 12; \
	echo "reset simulation in $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	echo $$status >$(1)/status
endef

reset_passed = { test "$$(cat $(1)/status)" = 0 && grep -q 'reset check passed' $(1)/sim.log; } \
    || { echo "reset check failed in $(1)"; exit 1; }

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-bad

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	$(call reset_sim,$(RESET_BUILD)/rtl,$(FILES_evb))
	@$(call reset_passed,$(RESET_BUILD)/rtl)

# The routed slice in place of its RTL, inside the RTL top
reset-xcheck-netlist: $(RESET_NETLIST)
	$(call reset_sim,$(RESET_BUILD)/netlist,$(filter-out rtl/evb_slice.sv,$(FILES_evb)) $(RESET_NETLIST))
	@$(call reset_passed,$(RESET_BUILD)/netlist)

# The register port with the reset of reg_ack taken out must fail with
# reg_ack unknown
RESET_BAD_FILE := $(RESET_BUILD)/bad/src/evb_reg_port.sv

reset-xcheck-bad:
	rm -rf $(RESET_BUILD)/bad/src
	mkdir -p $(RESET_BUILD)/bad/src
	sed -f $(RESET_BAD_CASE)/drop_ack_reset.sed rtl/evb_reg_port.sv >$(RESET_BAD_FILE)
	test $$(diff rtl/evb_reg_port.sv $(RESET_BAD_FILE) | grep -c '^<') -eq 1
	$(call reset_sim,$(RESET_BUILD)/bad/run,$(patsubst rtl/evb_reg_port.sv,$(RESET_BAD_FILE),$(FILES_evb)))
	@status=$$(cat $(RESET_BUILD)/bad/run/status); \
	if [ "$$status" != 1 ]; then echo "reset of reg_ack dropped: exit $$status, want 1"; exit 1; fi; \
	grep -q 'reg_ack is x' $(RESET_BUILD)/bad/run/sim.log \
	    || { echo "reset of reg_ack dropped: reg_ack is not reported unknown"; exit 1; }; \
	echo "reset of reg_ack dropped: found unknown as expected"
