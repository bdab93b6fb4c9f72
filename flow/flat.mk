# Flat timing of the top with its four slices, included by the top Makefile
#
# Each level is read from its newest saved stage that has both a database
# and a DEF, unless FLAT_STAGE_slice or FLAT_STAGE_evb names one. Give
# FLAT_REPORT_ONLY=1 to record a run whose slack is negative; faults in
# reading, linking or constraints fail it anyway.

FLAT_THREADS ?= 2
FLAT_CPUS ?= 0-$(shell expr $(FLAT_THREADS) - 1)
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_REPORT_ONLY ?= 0
FLAT_EXTRACT_CORNERS = slow typ fast

# The port budgets count from the reference registers of the top's
# sign-off in each mode and corner; FLAT_REFERENCE=own picks them over all
# registers of the flat design instead
FLAT_REFERENCE ?= build/signoff/evb/timing
FLAT_CORNER_NAME_slow = slow_1p08V_125C
FLAT_CORNER_NAME_fast = fast_1p32V_m40C
FLAT_PIN = taskset -c $(FLAT_CPUS)

# newest stage: $(1) level, $(2) design
FLAT_ORDER = final route groute cts place
flat_newest = $(firstword $(foreach stage,$(FLAT_ORDER),\
	$(if $(wildcard build/$(1)/$(stage)/$(2).odb),$(if $(wildcard build/$(1)/$(stage)/$(2).def),$(stage)))))

# Taken once, so that a stage saved during the run does not mix in
ifndef FLAT_STAGE_slice
FLAT_STAGE_slice := $(call flat_newest,slice,evb_slice)
endif
ifndef FLAT_STAGE_evb
FLAT_STAGE_evb := $(call flat_newest,evb,evb_top)
endif

# Clocks are ideal until both levels have their tree
FLAT_CLOCKS = $(if $(filter place,$(FLAT_STAGE_slice) $(FLAT_STAGE_evb)),ideal,propagated)

FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# The top's own run reads the slice by its newest timing view
FLAT_SLICE_VIEW = $(firstword $(wildcard build/slice/final/evb_slice_slow.lib build/slice/abstract/evb_slice_slow.lib))
FLAT_OWN_LIBS_slice = $(SLICE_SLOW_LIBS)
FLAT_OWN_LIBS_evb = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib $(FLAT_SLICE_VIEW)

# netlist, parasitics and own unconstrained endpoints of one level: $(1) level, $(2) design
define flat_level
	test -n "$(FLAT_STAGE_$(1))" || { echo "no saved stage of $(2) under build/$(1)"; exit 1; }
	mkdir -p $(FLAT_DIR)/$(1)
	echo "$(1) $(FLAT_STAGE_$(1)) build/$(1)/$(FLAT_STAGE_$(1))/$(2).odb" >>$(FLAT_DIR)/stages.txt
	LEVEL_ODB=build/$(1)/$(FLAT_STAGE_$(1))/$(2).odb LEVEL_STAGE=$(FLAT_STAGE_$(1)) \
	    LEVEL_CORNERS="$(FLAT_EXTRACT_CORNERS)" LEVEL_RULES_DIR=build/rules FLOW_DIR=$(CURDIR)/flow \
	    LEVEL_LIBS="$(FLAT_OWN_LIBS_$(1))" LEVEL_OUT=$(FLAT_DIR)/$(1)/$(2) FLAT_THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(FLAT_PIN) $(PNR_EXE) -exit scripts/flat_views.tcl >$(FLAT_DIR)/$(1)/views.log 2>&1 \
	    || { tail -n 30 $(FLAT_DIR)/$(1)/views.log; exit 1; }
	$(foreach mode,$(FLAT_MODES),\
	    LEVEL_ODB=build/$(1)/$(FLAT_STAGE_$(1))/$(2).odb LEVEL_LIBS="$(FLAT_OWN_LIBS_$(1))" \
	    LEVEL_SDC=constraints/$(1)_$(mode).sdc LEVEL_OUT=$(FLAT_DIR)/$(1)/unconstrained_$(mode).txt \
	    FLAT_THREADS=$(FLAT_THREADS) $(FLAT_PIN) $(PNR_EXE) -exit scripts/flat_endpoints.tcl \
	    >$(FLAT_DIR)/$(1)/endpoints_$(mode).log 2>&1 \
	    || { tail -n 30 $(FLAT_DIR)/$(1)/endpoints_$(mode).log; exit 1; };)
endef

# one flat session: $(1) output folder, $(2) mode, $(3) corner, $(4) slice netlist, $(5) SDC
flat_session = FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" \
	FLAT_SLICE_NETLIST=$(4) FLAT_TOP_NETLIST=$(FLAT_DIR)/evb/evb_top.v \
	FLAT_SLICE_SPEF=$(or $(6),$(FLAT_DIR)/slice/evb_slice_$(3).spef) FLAT_TOP_SPEF=$(FLAT_DIR)/evb/evb_top_$(3).spef \
	FLAT_SDC=$(5) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT_ONLY=$(FLAT_REPORT_ONLY) \
	FLAT_REFERENCE=$(if $(filter own,$(FLAT_REFERENCE)),own,$(FLAT_REFERENCE)/$(2)/$(FLAT_CORNER_NAME_$(3))/sta.tsv) \
	FLAT_STAGE_slice=$(FLAT_STAGE_slice) FLAT_STAGE_evb=$(FLAT_STAGE_evb) \
	FLAT_OWN_UNCONSTRAINED_slice=$(FLAT_DIR)/slice/unconstrained_$(2).txt \
	FLAT_OWN_UNCONSTRAINED_evb=$(FLAT_DIR)/evb/unconstrained_$(2).txt FLAT_THREADS=$(FLAT_THREADS) \
	$(FLAT_PIN) $(PNR_EXE) -exit scripts/flat_timing.tcl >$(1).log 2>&1

.PHONY: flat-views flat-timing flat-timing-bad

flat-views: $(foreach corner,$(FLAT_EXTRACT_CORNERS),build/rules/rcx_$(corner).rules)
	rm -rf $(FLAT_DIR)/slice $(FLAT_DIR)/evb $(FLAT_DIR)/stages.txt
	mkdir -p $(FLAT_DIR)
	$(call flat_level,slice,evb_slice)
	$(call flat_level,evb,evb_top)
	cat $(FLAT_DIR)/stages.txt

# Every session runs, and any that fails fails the target at the end
flat-timing: flat-views
	@start=$$(date +%s); failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    rm -rf $(FLAT_DIR)/$(mode)_$(corner); \
	    $(call flat_session,$(FLAT_DIR)/$(mode)_$(corner),$(mode),$(corner),$(FLAT_DIR)/slice/evb_slice.v,constraints/evb_$(mode).sdc) \
	        || failed="$$failed $(mode)_$(corner)"; \
	    if [ -f $(FLAT_DIR)/$(mode)_$(corner)/summary.txt ]; then cat $(FLAT_DIR)/$(mode)_$(corner)/summary.txt; \
	    else tail -n 20 $(FLAT_DIR)/$(mode)_$(corner).log; fi;)) \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.txt)) \
	    >$(FLAT_DIR)/summary.txt 2>/dev/null; \
	echo "flat timing: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# The faulty cases must fail, each on the fault that it was built to show:
# a slice netlist whose shf_in_word port was renamed, a functional SDC
# whose case analysis holds core_clk, and a slice SPEF without the wires of
# its first net
FLAT_BAD = tests/cases/flat_bad
FLAT_BAD_DIR = build/flat_bad

flat-timing-bad: flat-views
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)
	sed -f $(FLAT_BAD)/rename_port.sed $(FLAT_DIR)/slice/evb_slice.v >$(FLAT_BAD_DIR)/evb_slice.v
	@if $(call flat_session,$(FLAT_BAD_DIR)/port_renamed,func,slow,$(FLAT_BAD_DIR)/evb_slice.v,constraints/evb_func.sdc); then \
	    echo "renamed port: flat timing passed"; exit 1; fi; \
	grep 'slice pins are joined to nothing in the top, first u_slice0/shf_in_wrd' $(FLAT_BAD_DIR)/port_renamed.log \
	    || { echo "renamed port: failed for another reason"; tail -n 20 $(FLAT_BAD_DIR)/port_renamed.log; exit 1; }
	@if $(call flat_session,$(FLAT_BAD_DIR)/clock_held,func,slow,$(FLAT_DIR)/slice/evb_slice.v,$(FLAT_BAD)/evb_func.sdc); then \
	    echo "held clock: flat timing passed"; exit 1; fi; \
	grep -q '^FAULT .* endpoints are unconstrained here and constrained in their level' \
	    $(FLAT_BAD_DIR)/clock_held/summary.txt || { echo "held clock: failed for another reason"; \
	    tail -n 20 $(FLAT_BAD_DIR)/clock_held.log; exit 1; }; \
	grep '^FAULT' $(FLAT_BAD_DIR)/clock_held/summary.txt
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	    $(FLAT_DIR)/slice/evb_slice_slow.spef >$(FLAT_BAD_DIR)/evb_slice_slow.spef
	@if $(call flat_session,$(FLAT_BAD_DIR)/unwired,func,slow,$(FLAT_DIR)/slice/evb_slice.v,constraints/evb_func.sdc,$(FLAT_BAD_DIR)/evb_slice_slow.spef); then \
	    echo "net without wires: flat timing passed"; exit 1; fi; \
	grep '^FAULT [0-9]* drivers have no parasitics' $(FLAT_BAD_DIR)/unwired/summary.txt \
	    || { echo "net without wires: failed for another reason"; tail -n 20 $(FLAT_BAD_DIR)/unwired.log; exit 1; }
	@echo "faulty cases fail as expected"
