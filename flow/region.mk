# Release 1.3: the slice with its clock tree by region, included by the top
# Makefile
#
# A variant of the slice's flow from the clock-tree stage on release 1.1's
# placed slice; the release's own stages and files are left as they are.

REGION_DIR = build/region/slice


# Lead of each SRAM's clock pins over the mean of its capture registers, and
# the setup slack that its read paths keep in the layout's timing: the
# timing specification's 0.10 ns and the correlation's difference
SRAM_CLOCK_LEAD ?= 0.10
SRAM_READ_MARGIN ?= 0.15

# Mean clock arrival at the slice's registers that the top's buffers at the
# slice clock pins were tuned to: 1.441 ns on release 1.1's slice at the
# slow corner on its own extraction (flow/slice_latency.tcl, with the views'
# constraints and a sharp edge at the pin). The layout's constraints drive
# the pin through a cell, so the balance reads the buffers at the pin as
# taking 0.108 ns, their delay with a sharp edge on the routed slice. The
# tree stage aims 0.05 ns under it, leaving the routed balance room to pad.
CLOCK_MEAN_TARGET ?= 1.441
CLOCK_PLACEMENT_MEAN ?= 1.391
CLOCK_PIN_BUFFER_DELAY ?= 0.108
REGION_ECO_CLOCK_TCL = $(CURDIR)/flow/slice/eco_clock.tcl
REGION_ECO_FINISH_TCL = $(CURDIR)/flow/slice/eco_ports.tcl

# Release 1.1's routed slice, whose port cells the top was signed off on
REGION_PORT_REFERENCE = build/slice/final/evb_slice.def
REGION_WORK = $(CURDIR)/$(REGION_DIR)/orfs
REGION_RESULTS = $(REGION_WORK)/results/ihp-sg13g2/slice/region
REGION_REPORTS = $(REGION_WORK)/reports/ihp-sg13g2/slice/region
REGION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(REGION_WORK) FLOW_VARIANT=region \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
	CTS_ARGS="$(PNR_CTS_ARGS)" \
	PRE_CTS_TCL=$(CURDIR)/flow/slice/clock_regions.tcl POST_CTS_TCL=$(CURDIR)/flow/slice/cts_regions.tcl CLOCK_PLACEMENT_MEAN=$(CLOCK_PLACEMENT_MEAN) CLOCK_PIN_BUFFER_DELAY=$(CLOCK_PIN_BUFFER_DELAY) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) SRAM_READ_MARGIN=$(SRAM_READ_MARGIN) \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/slice/region_groute.tcl

# database, constraints and DEF of a stage: $(1) folder, $(2) stem
define region_keep
	mkdir -p $(REGION_DIR)/$(1)
	cp $(REGION_RESULTS)/$(2).odb $(REGION_DIR)/$(1)/evb_slice.odb
	cp $(REGION_RESULTS)/$(2).sdc $(REGION_DIR)/$(1)/evb_slice.sdc
	ODB_IN=$(REGION_DIR)/$(1)/evb_slice.odb DEF_OUT=$(REGION_DIR)/$(1)/evb_slice.def \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/write_def.tcl >$(REGION_DIR)/$(1)/write_def.log 2>&1
endef

define region_seed
	mkdir -p $(REGION_RESULTS)
	cp $(REGION_DIR)/$(1)/evb_slice.odb $(REGION_RESULTS)/$(2).odb
	cp $(REGION_DIR)/$(1)/evb_slice.sdc $(REGION_RESULTS)/$(2).sdc
endef

.PHONY: cts-region groute-region route-region eco-region final-region views-region

# Trunk, region roots and SRAM branches, the region trees, their balance,
# then setup and hold repair at both corners
cts-region: $(REGION_DIR)/cts/evb_slice.odb

$(REGION_DIR)/cts/evb_slice.odb: build/slice/place/evb_slice.odb flow/region.mk flow/slice/clock_regions.tcl \
	    flow/slice/clock_balance.tcl flow/slice/cts_regions.tcl flow/cts_repair.tcl flow/stage_timing.tcl
	mkdir -p $(REGION_RESULTS)
	cp build/slice/place/evb_slice.odb $(REGION_RESULTS)/3_place.odb
	cp constraints/slice_layout.sdc $(REGION_RESULTS)/3_place.sdc
	$(SLICE_PIN) $(REGION_FLOW) do-cts >$(REGION_DIR)/cts.log 2>&1 || { tail -n 30 $(REGION_DIR)/cts.log; exit 1; }
	$(call region_keep,cts,4_cts)
	cp $(REGION_REPORTS)/4_cts_timing.txt $(REGION_DIR)/cts/timing.txt
	grep -h 'FLW-098[2-9]\|FLW-099[1-3]' $(REGION_DIR)/cts.log | tail -n 40
	head -n 4 $(REGION_DIR)/cts/timing.txt

groute-region: $(REGION_DIR)/groute/evb_slice.odb

$(REGION_DIR)/groute/evb_slice.odb: $(REGION_DIR)/cts/evb_slice.odb flow/hotspots.tcl flow/ir_hotspots_2.csv \
	    flow/groute_repair.tcl flow/slice/region_groute.tcl flow/fastroute.tcl
	$(call region_seed,cts,4_cts)
	$(SLICE_PIN) $(REGION_FLOW) do-5_1_grt >$(REGION_DIR)/groute.log 2>&1 || { tail -n 30 $(REGION_DIR)/groute.log; exit 1; }
	$(call region_keep,groute,5_1_grt)
	cp $(REGION_REPORTS)/5_1_grt_timing.txt $(REGION_DIR)/groute/timing.txt
	grep -h -A12 'Final congestion report' $(REGION_DIR)/groute.log | tail -n 13
	head -n 4 $(REGION_DIR)/groute/timing.txt

route-region: $(REGION_DIR)/route/evb_slice.odb

$(REGION_DIR)/route/evb_slice.odb: $(REGION_DIR)/groute/evb_slice.odb
	$(call region_seed,groute,5_1_grt)
	$(SLICE_PIN) $(REGION_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    >$(REGION_DIR)/route.log 2>&1 || { tail -n 30 $(REGION_DIR)/route.log; exit 1; }
	$(call region_keep,route,5_route)
	grep -h 'Number of violations\|Total wire length\|Total number of vias' $(REGION_DIR)/route.log | tail -n 3

# Repair on extracted wires, the SRAM branches kept as built, then fill
eco-region: $(REGION_DIR)/eco/evb_slice.odb

$(REGION_DIR)/eco/evb_slice.odb: $(REGION_DIR)/route/evb_slice.odb flow/region.mk $(PNR_ECO_REGION_SCRIPT) \
	    flow/slice/eco_clock.tcl flow/slice/clock_balance.tcl flow/slice/eco_ports.tcl $(REGION_PORT_REFERENCE) \
	    flow/cut_resistance.tcl scripts/scale_rules.py flow/remove_dangling.tcl
	mkdir -p $(REGION_DIR)/eco
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules --factor 1.12 \
	    -o $(REGION_DIR)/eco/rcx_max.rules
	ODB_IN=$(REGION_DIR)/route/evb_slice.odb SDC_IN=constraints/slice_layout.sdc \
	    ODB_OUT=$(REGION_DIR)/eco/evb_slice.odb SDC_OUT=$(REGION_DIR)/eco/evb_slice.sdc \
	    TIMING_OUT=$(REGION_DIR)/eco/timing.txt CORNERS="slow fast" \
	    SLOW_LIBS="$(SLICE_SLOW_LIBS)" FAST_LIBS="$(SLICE_FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	    PNR_THREADS=$(PNR_THREADS) FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    ECO_RULES=$(REGION_DIR)/eco/rcx_max.rules ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.15 \
	    ECO_MAX_TRANSITION=0.6 ECO_CLOCK_TCL="$(REGION_ECO_CLOCK_TCL)" SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) SRAM_READ_MARGIN=$(SRAM_READ_MARGIN) CLOCK_MEAN_TARGET=$(CLOCK_MEAN_TARGET) CLOCK_PIN_BUFFER_DELAY=$(CLOCK_PIN_BUFFER_DELAY) ECO_AREA_PER_PERIOD=20 \
	    ECO_PORT_REFERENCE=$(REGION_PORT_REFERENCE) ECO_FINISH_TCL="$(REGION_ECO_FINISH_TCL)" \
	    FLOW_DIR=$(CURDIR)/flow $(SLICE_PIN) $(PNR_EXE) -exit $(PNR_ECO_REGION_SCRIPT) >$(REGION_DIR)/eco.log 2>&1 \
	    || { tail -n 30 $(REGION_DIR)/eco.log; exit 1; }
	ODB_IN=$(REGION_DIR)/eco/evb_slice.odb DEF_OUT=$(REGION_DIR)/eco/evb_slice.def \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/write_def.tcl >$(REGION_DIR)/eco/write_def.log 2>&1
	head -n 4 $(REGION_DIR)/eco/timing.txt

# Routed DEF, GDS and netlist, then the abstract and one timing view a
# corner, each corner in a session of its own
REGION_VIEWS = $(foreach corner,slow typ fast,$(REGION_DIR)/final/evb_slice_$(corner).lib)

final-region: $(REGION_DIR)/final/evb_slice.gds

views-region: $(REGION_VIEWS) $(REGION_DIR)/final/clock_latency.txt

$(REGION_DIR)/final/evb_slice.gds: $(REGION_DIR)/eco/evb_slice.odb flow/final_timing.tcl
	$(call region_seed,eco,5_route)
	$(SLICE_PIN) $(REGION_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    >$(REGION_DIR)/final.log 2>&1 || { tail -n 30 $(REGION_DIR)/final.log; exit 1; }
	mkdir -p $(REGION_DIR)/final
	$(foreach ext,odb def v sdc,cp $(REGION_RESULTS)/6_final.$(ext) $(REGION_DIR)/final/evb_slice.$(ext) &&) true
	cp $(REGION_REPORTS)/6_final_timing.txt $(REGION_DIR)/final/timing.txt
	cp $(REGION_RESULTS)/6_final.gds $(REGION_DIR)/final/evb_slice.gds
	head -n 4 $(REGION_DIR)/final/timing.txt

$(REGION_DIR)/final/evb_slice_%.lib: $(REGION_DIR)/final/evb_slice.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/slice_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(REGION_DIR)/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(REGION_DIR)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(SLICE_LIBS_$*)" \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(REGION_DIR)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(REGION_DIR)/final/abstract_$*.log; exit 1; }

$(REGION_DIR)/final/clock_latency.txt: $(REGION_DIR)/final/evb_slice_slow.lib flow/slice_latency.tcl
	ODB_IN=$(REGION_DIR)/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc \
	    SPEF_IN=$(REGION_DIR)/final/evb_slice_slow.spef LIBS="$(SLICE_LIBS_slow)" OUT=$@ \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/slice_latency.tcl >$(REGION_DIR)/final/clock_latency.log 2>&1 \
	    || { tail -n 30 $(REGION_DIR)/final/clock_latency.log; exit 1; }
	cat $@

# The routed slice's clock wires by region over its SRAMs, for the run
# record; the Python needs the klayout module
PYTHON_EXE ?= python3
.PHONY: region-picture
region-picture: $(REGION_DIR)/final/evb_slice.gds
	$(PYTHON_EXE) scripts/clock_picture.py --def $(REGION_DIR)/final/evb_slice.def \
	    --lef $(foreach m,256x64 256x32,$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef) \
	    -o runs/slice_clock_regions.png
