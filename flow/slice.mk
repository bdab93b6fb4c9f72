# Physical flow of the port slice, included by the top Makefile
#
# Each stage leaves its database and a DEF in build/slice/STAGE/. The
# flow's own work folder is build/slice/orfs; a stage can be rerun alone
# with make STAGE-slice once the stage before it is there.

PNR_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

SLICE_WORK = $(CURDIR)/build/slice/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/slice/base
SLICE_NETLIST ?= build/slice/synth/evb_slice.v

SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
SLICE_PORT_GROUPS = rx_* tx_* shf_out_word* shf_in_word* credit_* ctx_* trq_* trs_* mon_* cfg_* bist_*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SLICE_WORK) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# database and DEF of one stage: $(1) stage folder, $(2) result stem
define slice_save
	mkdir -p build/slice/$(1)
	cp $(SLICE_RESULTS)/$(2).odb build/slice/$(1)/evb_slice.odb
	ODB_IN=build/slice/$(1)/evb_slice.odb DEF_OUT=build/slice/$(1)/evb_slice.def \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/write_def.tcl >build/slice/$(1)/write_def.log 2>&1
endef

.PHONY: plan floorplan-slice place-slice grt-slice abstract-slice picture-slice clean-slice

# Outline from the synthesized area; the result is committed
plan: $(SLICE_NETLIST)
	python3 flow/floorplan.py --slice-netlist $(SLICE_NETLIST) \
	    $(if $(wildcard build/evb/synth/evb_top.v),--top-netlist build/evb/synth/evb_top.v) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(foreach m,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef) \
	    -o flow/outline.mk --sources build/evb/power_sources.toml

# The stock flow is told that its synthesis results are old, so it would
# keep the netlist and constraints that it first read from them; they are
# removed here whenever the netlist or any constraint file changes.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(wildcard constraints/slice_*.sdc)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/slice_layout.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v
	taskset -c 0-$$(($(PNR_THREADS) - 1)) $(SLICE_FLOW) floorplan
	$(call slice_save,floorplan,2_floorplan)

place-slice: floorplan-slice
	taskset -c 0-$$(($(PNR_THREADS) - 1)) $(SLICE_FLOW) place
	$(call slice_save,place,3_place)
	mkdir -p build/slice/place/timing
	ODB_IN=build/slice/place/evb_slice.odb SDC_IN=constraints/slice_func.sdc \
	    OUT_DIR=build/slice/place/timing SLOW_LIBS="$(SLICE_SLOW_LIBS)" \
	    PORT_GROUPS="$(SLICE_PORT_GROUPS)" PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/report_timing.tcl \
	    >build/slice/place/timing/report.log 2>&1 || { tail -n 30 build/slice/place/timing/report.log; exit 1; }
	grep -h '^wns\|^tns\|^worst' build/slice/place/timing/report.log

# Global route of the placed slice, to judge the macro plan
grt-slice: place-slice
	mkdir -p build/slice/grt
	ODB_IN=build/slice/place/evb_slice.odb OUT_DIR=build/slice/grt FLOW_DIR=$(CURDIR)/flow \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PNR_THREADS=$(PNR_THREADS) \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/judge_route.tcl \
	    >build/slice/grt/judge_route.log 2>&1 || { tail -n 30 build/slice/grt/judge_route.log; exit 1; }
	grep -h -A10 'Final congestion report' build/slice/grt/judge_route.log

# Abstract and one timing view a corner, each in a session of its own
SLICE_LIBS_slow = $(SLICE_SLOW_LIBS)
SLICE_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
SLICE_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)

abstract-slice: place-slice
	mkdir -p build/slice/abstract
	$(foreach corner,slow typ fast,\
	    ODB_IN=build/slice/place/evb_slice.odb SDC_IN=constraints/slice_views.sdc \
	    OUT_DIR=build/slice/abstract CORNER=$(corner) FLOW_HOME=$(FLOW_HOME) \
	    LIBS="$(SLICE_LIBS_$(corner))" \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/abstract.tcl \
	    >build/slice/abstract/abstract_$(corner).log 2>&1 &&) true

# Clock tree, routing and the final stage run in a flow variant of their
# own, each stage from the database that the stage before it saved, so that
# a new placement never disturbs a route in progress. A stage runs again when
# its input or its hook changed; after a change of its settings alone, give
# make -W with the hook.
SLICE_ROUTED = $(SLICE_WORK)/results/ihp-sg13g2/slice/routed
SLICE_ROUTED_REPORTS = $(SLICE_WORK)/reports/ihp-sg13g2/slice/routed
SLICE_ROUTED_LOGS = $(SLICE_WORK)/logs/ihp-sg13g2/slice/routed
SLICE_ROUTED_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=routed \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
	CTS_ARGS="$(PNR_CTS_ARGS)" POST_GLOBAL_ROUTE_TCL=$(PNR_GROUTE_HOOK)
SLICE_PIN = taskset -c 0-$$(($(PNR_THREADS) - 1))

# database, constraints and DEF of a routed-variant stage: $(1) folder, $(2) stem
define slice_keep
	mkdir -p build/slice/$(1)
	cp $(SLICE_ROUTED)/$(2).odb build/slice/$(1)/evb_slice.odb
	cp $(SLICE_ROUTED)/$(2).sdc build/slice/$(1)/evb_slice.sdc
	ODB_IN=build/slice/$(1)/evb_slice.odb DEF_OUT=build/slice/$(1)/evb_slice.def \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/write_def.tcl >build/slice/$(1)/write_def.log 2>&1
endef

# input of a stage: $(1) saved stage folder, $(2) stem in the variant
define slice_seed
	mkdir -p $(SLICE_ROUTED)
	cp build/slice/$(1)/evb_slice.odb $(SLICE_ROUTED)/$(2).odb
	cp build/slice/$(1)/evb_slice.sdc $(SLICE_ROUTED)/$(2).sdc
endef

.PHONY: cts-slice groute-slice route-slice eco-slice final-slice picture-final-slice

build/slice/place/evb_slice.odb:
	$(MAKE) --no-print-directory place-slice

# Clock tree, then setup and hold repair at both corners
cts-slice: build/slice/cts/evb_slice.odb

build/slice/cts/evb_slice.odb: build/slice/place/evb_slice.odb flow/cts_repair.tcl flow/stage_timing.tcl
	mkdir -p $(SLICE_ROUTED)
	cp build/slice/place/evb_slice.odb $(SLICE_ROUTED)/3_place.odb
	cp constraints/slice_layout.sdc $(SLICE_ROUTED)/3_place.sdc
	$(SLICE_PIN) $(SLICE_ROUTED_FLOW) do-cts >build/slice/cts.log 2>&1 || { tail -n 30 build/slice/cts.log; exit 1; }
	$(call slice_keep,cts,4_cts)
	cp $(SLICE_ROUTED_REPORTS)/4_cts_timing.txt build/slice/cts/timing.txt
	head -n 4 build/slice/cts/timing.txt

# Global route, the tree evened out on it, setup and hold repair and antenna
# diodes; the congestion report and timing are judged before detailed routing
groute-slice: build/slice/groute/evb_slice.odb

build/slice/groute/evb_slice.odb: build/slice/cts/evb_slice.odb flow/hotspots.tcl flow/ir_hotspots_2.csv flow/groute_repair.tcl $(PNR_GROUTE_HOOK) flow/fastroute.tcl
	$(call slice_seed,cts,4_cts)
	$(SLICE_PIN) $(SLICE_ROUTED_FLOW) do-5_1_grt >build/slice/groute.log 2>&1 || { tail -n 30 build/slice/groute.log; exit 1; }
	$(call slice_keep,groute,5_1_grt)
	cp $(SLICE_ROUTED_REPORTS)/5_1_grt_timing.txt build/slice/groute/timing.txt
	grep -h -A12 'Final congestion report' build/slice/groute.log | tail -n 13
	head -n 4 build/slice/groute/timing.txt

# Detailed route and fill
route-slice: build/slice/route/evb_slice.odb

build/slice/route/evb_slice.odb: build/slice/groute/evb_slice.odb
	$(call slice_seed,groute,5_1_grt)
	$(SLICE_PIN) $(SLICE_ROUTED_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    >build/slice/route.log 2>&1 || { tail -n 30 build/slice/route.log; exit 1; }
	$(call slice_keep,route,5_route)
	grep -h 'Number of violations\|Total wire length\|Total number of vias' build/slice/route.log | tail -n 3

# ECO on the routed database: repair on extracted wires, SRAM clocks one
# stage earlier, then fill again
SLICE_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)

eco-slice: build/slice/eco/evb_slice.odb

build/slice/eco/evb_slice.odb: build/slice/route/evb_slice.odb flow/slice.mk $(PNR_ECO_SCRIPT) flow/cut_resistance.tcl scripts/scale_rules.py flow/sram_clocks.tcl flow/remove_dangling.tcl
	mkdir -p build/slice/eco
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules --factor 1.12 \
	    -o build/slice/eco/rcx_max.rules
	ODB_IN=build/slice/route/evb_slice.odb SDC_IN=constraints/slice_layout.sdc \
	    ODB_OUT=build/slice/eco/evb_slice.odb SDC_OUT=build/slice/eco/evb_slice.sdc \
	    TIMING_OUT=build/slice/eco/timing.txt CORNERS="slow fast" \
	    SLOW_LIBS="$(SLICE_SLOW_LIBS)" FAST_LIBS="$(SLICE_FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	    PNR_THREADS=$(PNR_THREADS) FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    ECO_RULES=build/slice/eco/rcx_max.rules ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.15 ECO_MAX_TRANSITION=0.6 ECO_CLOCK_TCL="" ECO_AREA_PER_PERIOD=20 FLOW_DIR=$(CURDIR)/flow $(SLICE_PIN) $(PNR_EXE) -exit $(PNR_ECO_SCRIPT) >build/slice/eco.log 2>&1 \
	    || { tail -n 30 build/slice/eco.log; exit 1; }
	ODB_IN=build/slice/eco/evb_slice.odb DEF_OUT=build/slice/eco/evb_slice.def \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/write_def.tcl >build/slice/eco/write_def.log 2>&1
	head -n 4 build/slice/eco/timing.txt

# Routed DEF, GDS and netlist where sign-off reads them, then the abstract
# and one timing view a corner for the top
SLICE_FINAL_VIEWS = $(foreach corner,slow typ fast,build/slice/final/evb_slice_$(corner).lib)

final-slice: build/slice/final/evb_slice.gds $(SLICE_FINAL_VIEWS)

build/slice/final/evb_slice.gds: build/slice/eco/evb_slice.odb flow/final_timing.tcl
	$(call slice_seed,eco,5_route)
	$(SLICE_PIN) $(SLICE_ROUTED_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    >build/slice/final.log 2>&1 || { tail -n 30 build/slice/final.log; exit 1; }
	mkdir -p build/slice/final
	cp $(SLICE_ROUTED)/6_final.odb $(SLICE_ROUTED)/6_final.def $(SLICE_ROUTED)/6_final.v \
	    $(SLICE_ROUTED)/6_final.sdc build/slice/final/
	$(foreach ext,odb def v sdc,mv build/slice/final/6_final.$(ext) build/slice/final/evb_slice.$(ext) &&) true
	cp $(SLICE_ROUTED_REPORTS)/6_final_timing.txt build/slice/final/timing.txt
	cp $(SLICE_ROUTED)/6_final.gds build/slice/final/evb_slice.gds
	head -n 4 build/slice/final/timing.txt

# Extraction rules of each corner: capacitance raised at the slow corner
# and lowered at the fast one, as sign-off extracts them
RULES_FACTOR_slow = 1.12
RULES_FACTOR_typ = 1.0
RULES_FACTOR_fast = 0.88

.PRECIOUS: build/rules/rcx_%.rules
build/rules/rcx_%.rules: scripts/scale_rules.py
	mkdir -p build/rules
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    --factor $(RULES_FACTOR_$*) -o $@

build/slice/final/evb_slice_%.lib: build/slice/final/evb_slice.gds flow/abstract.tcl flow/cut_resistance.tcl  constraints/slice_views.sdc \
	    build/rules/rcx_%.rules
	ODB_IN=build/slice/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=build/slice/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(SLICE_LIBS_$*)" \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/abstract.tcl >build/slice/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 build/slice/final/abstract_$*.log; exit 1; }

# Mean clock arrival at the slice's registers, for the top's clock ECO
build/slice/final/clock_latency.txt: build/slice/final/evb_slice_slow.lib flow/slice_latency.tcl
	ODB_IN=build/slice/final/evb_slice.odb SDC_IN=constraints/slice_views.sdc \
	    SPEF_IN=build/slice/final/evb_slice_slow.spef LIBS="$(SLICE_LIBS_slow)" OUT=$@ \
	    $(SLICE_PIN) $(PNR_EXE) -exit flow/slice_latency.tcl >build/slice/final/clock_latency.log 2>&1 \
	    || { tail -n 30 build/slice/final/clock_latency.log; exit 1; }
	cat $@

picture-final-slice: build/slice/final/evb_slice.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=build/slice/final/evb_slice.def \
	    PICTURE_PNG=$(CURDIR)/build/slice/final/evb_slice.png PICTURE_RESOLUTION=3.0 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >build/slice/final/picture.log 2>&1

clean-slice:
	rm -rf build/slice/orfs build/slice/floorplan build/slice/place build/slice/grt build/slice/abstract \
	    build/slice/cts build/slice/groute build/slice/route build/slice/eco build/slice/final build/slice/*.log

# Picture of the placed slice, signal layers and macros only
SLICE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

picture-slice:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=build/slice/place/evb_slice.def \
	    PICTURE_PNG=$(CURDIR)/build/slice/place/evb_slice.png PICTURE_RESOLUTION=1.8 \
	    PICTURE_HIDE="Layers/TopMetal1 Layers/Metal1 Layers/Metal5" \
	    openroad -no_init -exit flow/picture.tcl >build/slice/place/picture.log 2>&1
