# Correlation of the router's timing with sign-off's, included by the top Makefile
#
# Each level is timed in the router on its routed database, once for every
# parasitics source, and compared endpoint by endpoint with sign-off's
# slacks. The inputs default to the live build and can be pointed at copies.

CORRELATE_THREADS ?= 2
CORRELATE_CPUS ?= 0-$(shell expr $(CORRELATE_THREADS) - 1)
CORRELATE_PIN = taskset -c $(CORRELATE_CPUS)
CORRELATE_DIR ?= build/correlate
CORRELATE_TOLERANCE ?= 0.10
CORRELATE_COUNT ?= 200
CORRELATE_TIMEOUT ?= 1200

CORRELATE_SLICE_ODB ?= build/slice/final/evb_slice.odb
CORRELATE_EVB_ODB ?= build/evb/final/evb_top.odb
CORRELATE_SLICE_VIEWS ?= build/slice/final
CORRELATE_HANDOFF ?= build/views
# Sign-off's folder of each level is this followed by the level's name
CORRELATE_SIGNOFF ?= build/signoff/
CORRELATE_RULES_DIR ?= build/rules

# Sources: the ECO stage's extraction with the technology LEF's cut
# resistance and with the platform's, the hand-off SPEF, and sign-off's
# own SPEF, which tells the timer's share apart from the parasitics'. The
# ECO session extracts once for both corners, on the slow corner's rules
# (eco_run); eco_cuts takes each corner's own.
CORRELATE_SOURCES ?= eco_cuts eco_run eco_setrc views signoff_spef
CORRELATE_JUDGED ?= eco_cuts views
CORRELATE_RUNS ?= func_slow bist_slow func_fast bist_fast shift_fast
CORRELATE_LEVELS ?= slice evb

correlate_design_slice = evb_slice
correlate_design_evb = evb_top
correlate_odb_slice = $(CORRELATE_SLICE_ODB)
correlate_odb_evb = $(CORRELATE_EVB_ODB)
correlate_corner_slow = slow_1p08V_125C
correlate_corner_fast = fast_1p32V_m40C

correlate_libs_slice_slow = $(SLICE_LIBS_slow)
correlate_libs_slice_fast = $(SLICE_LIBS_fast)
correlate_libs_evb_slow = $(filter-out %/evb_slice_slow.lib,$(EVB_SLOW_LIBS)) $(CORRELATE_SLICE_VIEWS)/evb_slice_slow.lib
correlate_libs_evb_fast = $(filter-out %/evb_slice_fast.lib,$(EVB_FAST_LIBS)) $(CORRELATE_SLICE_VIEWS)/evb_slice_fast.lib

# parasitics of one source: $(1) level, $(2) corner
correlate_source_eco_cuts = CORRELATE_SOURCE=eco CORRELATE_CUTS=1
correlate_source_eco_setrc = CORRELATE_SOURCE=eco CORRELATE_CUTS=0
correlate_source_eco_run = CORRELATE_SOURCE=eco CORRELATE_CUTS=1 CORRELATE_RULES=$(CORRELATE_RULES_DIR)/rcx_slow.rules
correlate_source_views = CORRELATE_SOURCE=spef CORRELATE_CUTS=0 \
	CORRELATE_SPEF=$(CORRELATE_HANDOFF)/$(1)/$(correlate_design_$(1))_$(2).spef
correlate_source_signoff_spef = CORRELATE_SOURCE=spef CORRELATE_CUTS=0 \
	CORRELATE_SPEF=$(CORRELATE_SIGNOFF)$(1)/parasitics/$(correlate_corner_$(2)).spef

# one session: $(1) output folder, $(2) level, $(3) source, $(4) mode, $(5) corner
correlate_session = mkdir -p $(1)/$(2)/$(3); rm -f $(1)/$(2)/$(3)/$(4)_$(5).tsv; \
	CORRELATE_THREADS=$(CORRELATE_THREADS) CORRELATE_CORNER=$(5) CORRELATE_LIBS="$(correlate_libs_$(2)_$(5))" \
	CORRELATE_ODB=$(correlate_odb_$(2)) CORRELATE_SDC=constraints/$(2)_$(4).sdc \
	CORRELATE_RULES=$(CORRELATE_RULES_DIR)/rcx_$(5).rules $(call correlate_source_$(3),$(2),$(5)) \
	CORRELATE_OUT=$(1)/$(2)/$(3)/$(4)_$(5).tsv FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow \
	$(CORRELATE_PIN) timeout $(CORRELATE_TIMEOUT) $(PNR_EXE) -exit scripts/correlate.tcl \
	>$(1)/$(2)/$(3)/$(4)_$(5).log 2>&1

correlate_compare = python3 scripts/correlate.py compare --signoff $(CORRELATE_SIGNOFF) --count $(CORRELATE_COUNT) \
	--tolerance $(CORRELATE_TOLERANCE)

.PHONY: correlate correlate-bad correlate-routed correlate-routed-bad

# Against the routed checks that CI runs in place of the whole sign-off
correlate-routed correlate-routed-bad: correlate-routed%:
	$(MAKE) --no-print-directory correlate$* CORRELATE_SIGNOFF=build/signoff_routed_

# Every session runs, and the comparison fails on a session that left no table
correlate: $(CORRELATE_RULES_DIR)/rcx_slow.rules $(CORRELATE_RULES_DIR)/rcx_fast.rules
	@mkdir -p $(CORRELATE_DIR)
	@start=$$(date +%s); failed=""; \
	$(foreach level,$(CORRELATE_LEVELS),$(foreach source,$(CORRELATE_SOURCES),$(foreach run,$(CORRELATE_RUNS),\
	    $(call correlate_session,$(CORRELATE_DIR),$(level),$(source),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))\
	        || { failed="$$failed $(level)/$(source)/$(run)"; tail -n 20 $(CORRELATE_DIR)/$(level)/$(source)/$(run).log; };))) \
	echo "correlation sessions: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "sessions that failed:$$failed"; fi; \
	$(correlate_compare) --flow $(CORRELATE_DIR) --levels $(CORRELATE_LEVELS) --sources $(CORRELATE_SOURCES) \
	    --judged $(CORRELATE_JUDGED) --checks $(CORRELATE_RUNS) \
	    --csv $(CORRELATE_DIR)/correlation.csv --table $(CORRELATE_DIR)/correlation.txt

# The faulty case: the top judged on the ECO stage's extraction with the
# platform's via resistance must fail on a setup endpoint that it reads
# too fast
CORRELATE_BAD_DIR = build/correlate_bad
CORRELATE_BAD_FAULT = ^FAULT evb eco_setrc func slow setup [^ ]* from 

correlate-bad: $(CORRELATE_RULES_DIR)/rcx_slow.rules
	rm -rf $(CORRELATE_BAD_DIR)
	mkdir -p $(CORRELATE_BAD_DIR)
	$(call correlate_session,$(CORRELATE_BAD_DIR),evb,eco_setrc,func,slow) \
	    || { tail -n 20 $(CORRELATE_BAD_DIR)/evb/eco_setrc/func_slow.log; exit 1; }
	@if $(correlate_compare) --flow $(CORRELATE_BAD_DIR) --levels evb --sources eco_setrc --judged eco_setrc \
	    --checks func_slow --csv $(CORRELATE_BAD_DIR)/correlation.csv --table $(CORRELATE_BAD_DIR)/correlation.txt \
	    >$(CORRELATE_BAD_DIR)/compare.log 2>&1; then \
	    echo "platform cut resistance: correlation passed"; exit 1; fi; \
	if grep -q '^ERROR' $(CORRELATE_BAD_DIR)/correlation.txt; then \
	    echo "platform cut resistance: failed for another reason"; grep '^ERROR' $(CORRELATE_BAD_DIR)/correlation.txt; exit 1; fi; \
	grep '$(CORRELATE_BAD_FAULT)' $(CORRELATE_BAD_DIR)/correlation.txt \
	    || { echo "platform cut resistance: no setup fault"; tail -n 20 $(CORRELATE_BAD_DIR)/compare.log; exit 1; }
	@echo "faulty case fails as expected"

# The outputs' pessimistic tail traced: the same output paths timed from the
# routed DEF on sign-off's own SPEF (slow corner, func) in the router's
# timer and in the open OpenROAD that sign-off runs, both counting from
# sign-off's reference register. Not a check: both sessions must finish,
# and the table and path reports go to build/correlate_reference.
REFPIN_DIR = build/correlate_reference
REFPIN_PORTS ?= tx0_data[60] tx1_data[16] trg_busy rx0_ready
REFPIN_OPEN_TIMER ?= openroad
refpin_session = REFPIN_TIMER=$(1) REFPIN_LEFS="$(EVB_LEFS)" REFPIN_LIBS="$(EVB_SLOW_LIBS)" \
	REFPIN_DEF=build/evb/final/evb_top.def REFPIN_SPEF=$(CORRELATE_SIGNOFF)evb/parasitics/slow_1p08V_125C.spef \
	REFPIN_FACTS=$(CORRELATE_SIGNOFF)evb/timing/func/slow_1p08V_125C/sta.tsv REFPIN_SDC=constraints/evb_func.sdc \
	REFPIN_PORTS="$(REFPIN_PORTS)" REFPIN_OUT=$(REFPIN_DIR)/$(1).tsv \
	$(CORRELATE_PIN) timeout $(CORRELATE_TIMEOUT) $(2) -exit scripts/reference_pin_paths.tcl \
	>$(REFPIN_DIR)/$(1).log 2>&1 || { tail -n 20 $(REFPIN_DIR)/$(1).log; exit 1; }

.PHONY: correlate-reference
correlate-reference:
	rm -rf $(REFPIN_DIR)
	mkdir -p $(REFPIN_DIR)
	$(call refpin_session,router,$(PNR_EXE))
	$(call refpin_session,open,$(REFPIN_OPEN_TIMER))
	cat $(REFPIN_DIR)/router.tsv; tail -n +2 $(REFPIN_DIR)/open.tsv
