# Tool commands and their options, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# The sign-off helper that the SDC files source
SIGNOFF_SDC_DIR ?= /opt/signoff

# Synthesis of level $(1) into build/$(1)/synth, against the layout SDC;
# SYNTH_DIR_$(1) and SYNTH_SDC_$(1) name others
synth_dir = $(or $(SYNTH_DIR_$(1)),build/$(1)/synth)

define synthesize
	rm -rf $(call synth_dir,$(1))
	mkdir -p $(call synth_dir,$(1))
	SYNTH_TOP=$(TOP_$(1)) SYNTH_OUT=$(call synth_dir,$(1)) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_FILES="$(FILES_$(1))" \
	SYNTH_SDC=$(or $(SYNTH_SDC_$(1)),constraints/$(1)_layout.sdc) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl >$(call synth_dir,$(1))/synth.log 2>&1 \
	    || { tail -n 30 $(call synth_dir,$(1))/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042\|PROOF-001' $(call synth_dir,$(1))/synth.log
	cat $(call synth_dir,$(1))/area.txt
endef

# Layout options of the router. Its tree builder bounds skew and register
# clock slew by options of its own, and CTS_ARGS then replaces the flow's
# tree settings, so the cluster size of 8 is given again.
PNR_CTS_ARGS ?= -sink_clustering_size 8 -max_skew 0.1 -max_sink_slew 0.15

# Hooks that hold the router's own repair commands
PNR_GROUTE_HOOK ?= $(CURDIR)/tools/groute_repair.tcl
PNR_ECO_SCRIPT ?= tools/eco_repair.tcl
PNR_ECO_REGION_SCRIPT ?= tools/eco_region_repair.tcl
PNR_ECO_FUNCTIONAL_SCRIPT ?= tools/eco_functional_repair.tcl
PNR_PORT_ROUTING_HOOK ?= $(CURDIR)/tools/port_routing.tcl

# The installed tools that the build needs, checked before CI starts
REQUIRED_TOOLS := gatesyn laypnr eqcheck signoff openroad

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# Equivalence of the last netlists with the RTL
include tools/equiv.mk

# Four-state reset simulation of the top
include tools/reset_sim.mk
