# Release 1.4: spare-cell clusters on both levels of release 1.2, included
# by the top Makefile (Physical specification, Spare cells)
#
# Flow variants of their own on release 1.1's routed slice and release
# 1.2's routed top: the clusters are planned from the routed database,
# placed on free sites with every release cell locked, tied, clocked and
# routed, then filled, reported, streamed and given their views. The
# releases' own stages, scripts and settings are left as they are.

SPARE_DIR = build/spare
SPARE_THREADS ?= $(PNR_THREADS)
SPARE_CPUS ?= 0-$(shell expr $(SPARE_THREADS) - 1)
SPARE_PIN = taskset -c $(SPARE_CPUS)
SPARE_MASTERS = sg13g2_sdfrbpq_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
	sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_buf_4 sg13g2_tielo sg13g2_tiehi

# The record SRAM's clearance in the hub: its halo of 2 um and room for the
# routes to its pins, which face north
SPARE_SRAM_KEEPOUT ?= 10.0

# Start layouts: release 1.1's routed slice and release 1.2's routed top
SPARE_START_slice = build/slice/final
SPARE_START_evb = build/eco/evb/final
SPARE_DESIGN_slice = evb_slice
SPARE_DESIGN_evb = evb_top
SPARE_PLAN_ARGS_slice =
SPARE_PLAN_ARGS_evb = --channel $(EVB_CHANNEL_NS) --keepout $(SPARE_SRAM_KEEPOUT)

.PHONY: spare-plan spare-slice spare-evb spares

# What the planner reads of the routed level
$(SPARE_DIR)/%/plan/dump.txt: flow/spare_dump.tcl $(SPARE_DIR)/%/start.stamp
	mkdir -p $(@D)
	ODB_IN=$(SPARE_START_$*)/$(SPARE_DESIGN_$*).odb DUMP_OUT=$@.tmp SPARE_MASTERS="$(SPARE_MASTERS)" \
	    $(SPARE_PIN) $(PNR_EXE) -exit flow/spare_dump.tcl >$(@D)/dump.log 2>&1 || { tail -n 20 $(@D)/dump.log; exit 1; }
	mv $@.tmp $@

# The start database's content, so that a stage is redone when it changes
# and not when only its date does
$(SPARE_DIR)/%/start.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARE_START_$*)/$(SPARE_DESIGN_$*).odb | cut -d' ' -f1 >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

# Regions, windows, sites, ties and clocks; the edits keep their date while
# their content stays, so that routing is redone only for a new plan
$(SPARE_DIR)/%/plan/edits.tcl: $(SPARE_DIR)/%/plan/dump.txt scripts/spare_plan.py flow/spare.mk
	python3 scripts/spare_plan.py $< --level $* $(SPARE_PLAN_ARGS_$*) --edits $@.tmp \
	    --start "$(SPARE_START_$*)/$(SPARE_DESIGN_$*).def, sha256 $$(sha256sum $(SPARE_START_$*)/$(SPARE_DESIGN_$*).def | cut -c1-8)" \
	    --sites $(@D)/sites.txt --summary $(@D)/summary.txt >$(@D)/plan.log 2>&1 || { tail -n 20 $(@D)/plan.log; exit 1; }
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@
	head -n 2 $(@D)/summary.txt

spare-plan: $(SPARE_DIR)/slice/plan/edits.tcl $(SPARE_DIR)/evb/plan/edits.tcl

# The clusters placed, tied, clocked and routed
$(SPARE_DIR)/%/apply/design.odb: $(SPARE_DIR)/%/plan/edits.tcl flow/spare_apply.tcl flow/fastroute.tcl
	mkdir -p $(@D)
	ODB_IN=$(SPARE_START_$*)/$(SPARE_DESIGN_$*).odb SPARE_EDITS=$< ODB_OUT=$@.tmp NETS_OUT=$(@D)/nets.txt \
	    PNR_THREADS=$(SPARE_THREADS) FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    $(SPARE_PIN) $(PNR_EXE) -exit flow/spare_apply.tcl >$(@D)/apply.log 2>&1 \
	    || { tail -n 30 $(@D)/apply.log; exit 1; }
	mv $@.tmp $@
	grep -h '^spares:\|Number of violations\|DPL-\|ANT-' $(@D)/apply.log | tail -n 8

# Fill, report and GDS by the release's final stage, in a flow variant of
# its own: the slice with the slice's configuration, the top with the top's
# and the new slice's views and GDS beneath it
SPARE_WORK_slice = $(CURDIR)/$(SPARE_DIR)/slice/orfs
SPARE_WORK_evb = $(CURDIR)/$(SPARE_DIR)/evb/orfs
SPARE_RESULTS_slice = $(SPARE_WORK_slice)/results/ihp-sg13g2/slice/spare
SPARE_RESULTS_evb = $(SPARE_WORK_evb)/results/ihp-sg13g2/evb/spare
SPARE_REPORTS_slice = $(SPARE_WORK_slice)/reports/ihp-sg13g2/slice/spare
SPARE_REPORTS_evb = $(SPARE_WORK_evb)/reports/ihp-sg13g2/evb/spare
SPARE_SLICE_VIEWS = $(CURDIR)/$(SPARE_DIR)/slice/final
SPARE_FLOW_slice = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SPARE_WORK_slice) FLOW_VARIANT=spare \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SPARE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST))
SPARE_FLOW_evb = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(SPARE_WORK_evb) FLOW_VARIANT=spare \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SPARE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_eco)) SLICE_VIEWS=$(SPARE_SLICE_VIEWS)

# $(1) level
define spare_final
	rm -rf $(SPARE_WORK_$(1))
	mkdir -p $(SPARE_RESULTS_$(1)) $(SPARE_DIR)/$(1)/final
	cp $(SPARE_DIR)/$(1)/apply/design.odb $(SPARE_RESULTS_$(1))/5_route.odb
	cp $(SPARE_START_$(1))/$(SPARE_DESIGN_$(1)).sdc $(SPARE_RESULTS_$(1))/5_route.sdc
	$(SPARE_PIN) $(SPARE_FLOW_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    >$(SPARE_DIR)/$(1)/final.log 2>&1 || { tail -n 30 $(SPARE_DIR)/$(1)/final.log; exit 1; }
	$(foreach ext,odb def v sdc,cp $(SPARE_RESULTS_$(1))/6_final.$(ext) $(SPARE_DIR)/$(1)/final/$(SPARE_DESIGN_$(1)).$(ext) &&) true
	cp $(SPARE_REPORTS_$(1))/6_final_timing.txt $(SPARE_DIR)/$(1)/final/timing.txt
	cp $(SPARE_RESULTS_$(1))/6_final.gds $(SPARE_DIR)/$(1)/final/$(SPARE_DESIGN_$(1)).gds
	head -n 4 $(SPARE_DIR)/$(1)/final/timing.txt
endef

$(SPARE_DIR)/slice/final/evb_slice.gds: $(SPARE_DIR)/slice/apply/design.odb flow/final_timing.tcl
	$(call spare_final,slice)

$(SPARE_DIR)/evb/final/evb_top.gds: $(SPARE_DIR)/evb/apply/design.odb flow/final_timing.tcl \
	    $(SPARE_DIR)/slice/final/evb_slice.gds $(foreach corner,slow typ fast,$(SPARE_DIR)/slice/final/evb_slice_$(corner).lib)
	$(call spare_final,evb)

# Views of each level, each corner in a session of its own
$(SPARE_DIR)/slice/final/evb_slice_%.lib: $(SPARE_DIR)/slice/final/evb_slice.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/slice_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(SPARE_DIR)/slice/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(SPARE_DIR)/slice/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(SLICE_LIBS_$*)" \
	    $(SPARE_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(SPARE_DIR)/slice/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(SPARE_DIR)/slice/final/abstract_$*.log; exit 1; }

$(SPARE_DIR)/slice/final/clock_latency.txt: $(SPARE_DIR)/slice/final/evb_slice_slow.lib flow/slice_latency.tcl
	ODB_IN=$(SPARE_DIR)/slice/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc \
	    SPEF_IN=$(SPARE_DIR)/slice/final/evb_slice_slow.spef LIBS="$(SLICE_LIBS_slow)" OUT=$@ \
	    $(SPARE_PIN) $(PNR_EXE) -exit flow/slice_latency.tcl >$(SPARE_DIR)/slice/final/clock_latency.log 2>&1 \
	    || { tail -n 30 $(SPARE_DIR)/slice/final/clock_latency.log; exit 1; }
	cat $@

$(SPARE_DIR)/evb/final/evb_top_%.lib: SLICE_VIEWS = $(SPARE_SLICE_VIEWS)
$(SPARE_DIR)/evb/final/evb_top_%.lib: $(SPARE_DIR)/evb/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(SPARE_DIR)/evb/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(SPARE_DIR)/evb/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(SPARE_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(SPARE_DIR)/evb/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(SPARE_DIR)/evb/final/abstract_$*.log; exit 1; }

SPARE_VIEWS_slice = $(foreach corner,slow typ fast,$(SPARE_DIR)/slice/final/evb_slice_$(corner).lib) \
	$(SPARE_DIR)/slice/final/clock_latency.txt
SPARE_VIEWS_evb = $(foreach corner,slow typ fast,$(SPARE_DIR)/evb/final/evb_top_$(corner).lib)

# The slice from release 1.1's routed slice, the top from release 1.2's
spare-slice: final-slice
	$(MAKE) --no-print-directory $(SPARE_VIEWS_slice)

spare-evb: spare-slice eco-evb
	$(MAKE) --no-print-directory $(SPARE_VIEWS_evb)

spares: spare-evb

.PHONY: FORCE
FORCE:

# The stamps and the dumps are kept between runs
.PRECIOUS: $(SPARE_DIR)/%/start.stamp $(SPARE_DIR)/%/plan/dump.txt
