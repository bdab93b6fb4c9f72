# Release 1.3: release 1.2's top with the slice of release 1.3 beneath it,
# included by the top Makefile
#
# The top's layout is release 1.2's as it stands. Only its GDS, which holds
# the slices' cells, and its timing views, which hold the slices' timing,
# are made again from the new slice.

REGION_EVB = build/region/evb
REGION_SLICE_VIEWS = $(CURDIR)/build/region/slice/final
REGION_EVB_WORK = $(CURDIR)/$(REGION_EVB)/orfs
REGION_EVB_RESULTS = $(REGION_EVB_WORK)/results/ihp-sg13g2/evb/region
REGION_EVB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(REGION_EVB_WORK) FLOW_VARIANT=region \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_eco)) SLICE_VIEWS=$(REGION_SLICE_VIEWS)
REGION_TOP_PIN ?= $(SLICE_PIN)
REGION_EVB_FILES := $(addprefix build/eco/evb/final/evb_top,.odb .def .v .sdc)

.PHONY: region-top

region-top: $(foreach corner,slow typ fast,$(REGION_EVB)/final/evb_top_$(corner).lib)

# The release's routed top, streamed again with the new slice's GDS
$(REGION_EVB)/final/evb_top.gds: $(REGION_EVB_FILES) build/region/slice/final/evb_slice.gds
	rm -rf $(REGION_EVB_WORK)
	mkdir -p $(REGION_EVB_RESULTS) $(REGION_EVB_WORK)/logs/ihp-sg13g2/evb/region $(@D)
	$(foreach ext,odb def v sdc,cp build/eco/evb/final/evb_top.$(ext) $(REGION_EVB_RESULTS)/6_final.$(ext) &&) true
	$(REGION_TOP_PIN) $(REGION_EVB_FLOW) do-gds >$(REGION_EVB)/final.log 2>&1 || { tail -n 30 $(REGION_EVB)/final.log; exit 1; }
	$(foreach ext,odb def v sdc,cp build/eco/evb/final/evb_top.$(ext) $(@D)/evb_top.$(ext) &&) true
	cp build/eco/evb/final/timing.txt $(@D)/timing.txt
	cp $(REGION_EVB_RESULTS)/6_final.gds $@

# Hand-off views of the top, each corner in a session of its own, on the
# new slice's views
$(REGION_EVB)/final/evb_top_%.lib: SLICE_VIEWS = $(REGION_SLICE_VIEWS)
$(REGION_EVB)/final/evb_top_%.lib: $(REGION_EVB)/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules build/region/slice/final/evb_slice_%.lib
	ODB_IN=$(REGION_EVB)/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(REGION_EVB)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(REGION_TOP_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(REGION_EVB)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(REGION_EVB)/final/abstract_$*.log; exit 1; }
