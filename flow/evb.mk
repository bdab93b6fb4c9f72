# Physical flow of the top level, included by the top Makefile
#
# The top reads the routed slice's abstract, timing views and GDS from
# build/slice/final. Each stage leaves its database and a DEF in
# build/evb/STAGE/, and the flow's own work folder is build/evb/orfs.

EVB_WORK = $(CURDIR)/build/evb/orfs
EVB_RESULTS = $(EVB_WORK)/results/ihp-sg13g2/evb/base
EVB_NETLIST ?= build/evb/synth/evb_top.v
SLICE_VIEWS = $(CURDIR)/build/slice/final

EVB_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SLICE_VIEWS)/evb_slice_slow.lib
EVB_PORT_GROUPS = rx0_* rx1_* rx2_* rx3_* tx0_* tx1_* tx2_* tx3_* trg_* reg_*

EVB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(EVB_WORK) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(EVB_NETLIST)) SLICE_VIEWS=$(SLICE_VIEWS) \
	-o $(EVB_RESULTS)/1_2_yosys.v -o $(EVB_RESULTS)/1_2_yosys.sdc

# database and DEF of one stage: $(1) stage folder, $(2) result stem
define evb_save
	mkdir -p build/evb/$(1)
	cp $(EVB_RESULTS)/$(2).odb build/evb/$(1)/evb_top.odb
	ODB_IN=build/evb/$(1)/evb_top.odb DEF_OUT=build/evb/$(1)/evb_top.def \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/write_def.tcl >build/evb/$(1)/write_def.log 2>&1
endef

.PHONY: floorplan-evb place-evb grt-evb picture-evb readme-picture clean-evb

# The stock flow is told that its synthesis results are old, so it would
# keep the netlist and constraints that it first read from them; they are
# removed here whenever the netlist or any constraint file changes.
$(EVB_RESULTS)/1_2_yosys.v: $(EVB_NETLIST) $(wildcard constraints/evb_*.sdc)
	mkdir -p $(EVB_RESULTS)
	rm -f $(EVB_RESULTS)/1_synth.* $(EVB_RESULTS)/2_* $(EVB_RESULTS)/3_*
	cp $(EVB_NETLIST) $(EVB_RESULTS)/1_2_yosys.v
	cp constraints/evb_layout.sdc $(EVB_RESULTS)/1_2_yosys.sdc

# The stock flow follows only its netlist's date, so floorplan and placement
# (under a minute together) are always redone from it
floorplan-evb: $(EVB_RESULTS)/1_2_yosys.v $(foreach corner,slow typ fast,build/slice/final/evb_slice_$(corner).lib)
	rm -f $(EVB_RESULTS)/2_*.odb $(EVB_RESULTS)/2_*.sdc $(EVB_RESULTS)/3_*.odb $(EVB_RESULTS)/3_*.sdc
	taskset -c 0-$$(($(PNR_THREADS) - 1)) $(EVB_FLOW) floorplan
	$(call evb_save,floorplan,2_floorplan)

place-evb: floorplan-evb
	taskset -c 0-$$(($(PNR_THREADS) - 1)) $(EVB_FLOW) place
	$(call evb_save,place,3_place)
	mkdir -p build/evb/place/timing
	ODB_IN=build/evb/place/evb_top.odb SDC_IN=constraints/evb_func.sdc \
	    OUT_DIR=build/evb/place/timing SLOW_LIBS="$(EVB_SLOW_LIBS)" \
	    PORT_GROUPS="$(EVB_PORT_GROUPS)" PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/report_timing.tcl \
	    >build/evb/place/timing/report.log 2>&1 || { tail -n 30 build/evb/place/timing/report.log; exit 1; }
	grep -h '^wns\|^tns\|^worst' build/evb/place/timing/report.log

# Global route of the placed top, to judge the channels and the hub
grt-evb: place-evb
	mkdir -p build/evb/grt
	ODB_IN=build/evb/place/evb_top.odb OUT_DIR=build/evb/grt FLOW_DIR=$(CURDIR)/flow \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PNR_THREADS=$(PNR_THREADS) \
	    taskset -c 0-$$(($(PNR_THREADS) - 1)) $(PNR_EXE) -exit flow/judge_route.tcl \
	    >build/evb/grt/judge_route.log 2>&1 || { tail -n 30 build/evb/grt/judge_route.log; exit 1; }
	grep -h -A10 'Final congestion report' build/evb/grt/judge_route.log

# Picture of the placed top, signal layers and macros only
EVB_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SLICE_VIEWS)/evb_slice.lef

picture-evb:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(EVB_LEFS)" PICTURE_DEF=build/evb/place/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/build/evb/place/evb_top.png PICTURE_RESOLUTION=3.5 \
	    PICTURE_HIDE="Layers/Metal1 Layers/Metal5" \
	    openroad -no_init -exit flow/picture.tcl >build/evb/place/picture.log 2>&1

# The README's picture: the routed top, supply straps hidden
readme-picture: build/evb/final/evb_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(EVB_LEFS)" PICTURE_DEF=build/evb/final/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/doc/evb_top_routed.png PICTURE_RESOLUTION=3 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >build/evb/final/readme_picture.log 2>&1

clean-evb:
	rm -rf build/evb/orfs build/evb/floorplan build/evb/place build/evb/grt \
	    build/evb/cts build/evb/groute build/evb/route build/evb/eco build/evb/final build/evb/*.log

# Clock trunk and tree, routing and the final stage, in a flow variant of
# their own as for the slice
EVB_ROUTED = $(EVB_WORK)/results/ihp-sg13g2/evb/routed
EVB_ROUTED_REPORTS = $(EVB_WORK)/reports/ihp-sg13g2/evb/routed
EVB_ROUTED_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(EVB_WORK) FLOW_VARIANT=routed \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(EVB_NETLIST)) SLICE_VIEWS=$(SLICE_VIEWS) \
	CTS_ARGS="$(PNR_CTS_ARGS)" POST_GLOBAL_ROUTE_TCL=$(PNR_GROUTE_HOOK) PORT_ROUTING_TCL=$(PNR_PORT_ROUTING_HOOK)
EVB_PIN = taskset -c 0-$$(($(PNR_THREADS) - 1))

# database, constraints and DEF of a routed-variant stage: $(1) folder, $(2) stem
define evb_keep
	mkdir -p build/evb/$(1)
	cp $(EVB_ROUTED)/$(2).odb build/evb/$(1)/evb_top.odb
	cp $(EVB_ROUTED)/$(2).sdc build/evb/$(1)/evb_top.sdc
	ODB_IN=build/evb/$(1)/evb_top.odb DEF_OUT=build/evb/$(1)/evb_top.def \
	    $(EVB_PIN) $(PNR_EXE) -exit flow/write_def.tcl >build/evb/$(1)/write_def.log 2>&1
endef

# input of a stage: $(1) saved stage folder, $(2) stem in the variant
define evb_seed
	mkdir -p $(EVB_ROUTED)
	cp build/evb/$(1)/evb_top.odb $(EVB_ROUTED)/$(2).odb
	cp build/evb/$(1)/evb_top.sdc $(EVB_ROUTED)/$(2).sdc
endef

.PHONY: cts-evb groute-evb route-evb eco-evb final-evb picture-final-evb

# Placement is redone when the netlist, the slice's views or the top's
# settings change
build/evb/place/evb_top.odb: $(EVB_RESULTS)/1_2_yosys.v flow/evb/config.mk \
		$(foreach corner,slow typ fast,build/slice/final/evb_slice_$(corner).lib)
	$(MAKE) --no-print-directory place-evb

# Trunk and tree, then setup and hold repair at both corners
cts-evb: build/evb/cts/evb_top.odb

build/evb/cts/evb_top.odb: build/evb/place/evb_top.odb flow/evb/clock_trunk.tcl flow/cts_repair.tcl flow/stage_timing.tcl
	mkdir -p $(EVB_ROUTED)
	cp build/evb/place/evb_top.odb $(EVB_ROUTED)/3_place.odb
	cp constraints/evb_layout.sdc $(EVB_ROUTED)/3_place.sdc
	$(EVB_PIN) $(EVB_ROUTED_FLOW) do-cts >build/evb/cts.log 2>&1 || { tail -n 30 build/evb/cts.log; exit 1; }
	$(call evb_keep,cts,4_cts)
	cp $(EVB_ROUTED_REPORTS)/4_cts_timing.txt build/evb/cts/timing.txt
	head -n 4 build/evb/cts/timing.txt

# Global route with the tree evened out on it, repair and antenna diodes
groute-evb: build/evb/groute/evb_top.odb

build/evb/groute/evb_top.odb: build/evb/cts/evb_top.odb flow/evb/slice_diodes.tcl flow/evb/port_buffers.tcl $(PNR_PORT_ROUTING_HOOK) flow/hotspots.tcl flow/ir_hotspots_1.csv flow/ir_hotspots_2.csv flow/ir_hotspots_3.csv flow/groute_repair.tcl $(PNR_GROUTE_HOOK) flow/fastroute.tcl
	$(call evb_seed,cts,4_cts)
	$(EVB_PIN) $(EVB_ROUTED_FLOW) do-5_1_grt >build/evb/groute.log 2>&1 || { tail -n 30 build/evb/groute.log; exit 1; }
	$(call evb_keep,groute,5_1_grt)
	cp $(EVB_ROUTED_REPORTS)/5_1_grt_timing.txt build/evb/groute/timing.txt
	grep -h -A12 'Final congestion report' build/evb/groute.log | tail -n 13
	head -n 4 build/evb/groute/timing.txt

# Detailed route and fill
route-evb: build/evb/route/evb_top.odb

build/evb/route/evb_top.odb: build/evb/groute/evb_top.odb
	$(call evb_seed,groute,5_1_grt)
	$(EVB_PIN) $(EVB_ROUTED_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    >build/evb/route.log 2>&1 || { tail -n 30 build/evb/route.log; exit 1; }
	$(call evb_keep,route,5_route)
	grep -h 'Number of violations\|Total wire length\|Total number of vias' build/evb/route.log | tail -n 3

# ECO on the routed database: repair on extracted wires, then fill again.
# The wires are extracted with capacitance raised as sign-off's slow corner
# raises it.
EVB_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SLICE_VIEWS)/evb_slice_fast.lib

eco-evb: build/evb/eco/evb_top.odb

build/evb/eco/evb_top.odb: build/evb/route/evb_top.odb flow/evb.mk $(PNR_ECO_SCRIPT) flow/cut_resistance.tcl scripts/scale_rules.py flow/evb/counter_clock_delay.tcl flow/evb/slice_clock_delay.tcl flow/remove_dangling.tcl \
	    build/slice/final/clock_latency.txt
	mkdir -p build/evb/eco
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules --factor 1.12 \
	    -o build/evb/eco/rcx_max.rules
	ODB_IN=build/evb/route/evb_top.odb SDC_IN=constraints/evb_layout.sdc \
	    ODB_OUT=build/evb/eco/evb_top.odb SDC_OUT=build/evb/eco/evb_top.sdc \
	    TIMING_OUT=build/evb/eco/timing.txt CORNERS="slow fast" \
	    SLOW_LIBS="$(EVB_SLOW_LIBS)" FAST_LIBS="$(EVB_FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	    PNR_THREADS=$(PNR_THREADS) FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    ECO_RULES=build/evb/eco/rcx_max.rules ECO_SETUP_MARGIN=0.45 ECO_HOLD_MARGIN=0.1 ECO_MAX_TRANSITION="" ECO_CLOCK_TCL="flow/evb/counter_clock_delay.tcl flow/evb/slice_clock_delay.tcl" SLICE_CLOCK_LATENCY=$$(cat build/slice/final/clock_latency.txt) ECO_AREA_PER_PERIOD=100 FLOW_DIR=$(CURDIR)/flow $(EVB_PIN) $(PNR_EXE) -exit $(PNR_ECO_SCRIPT) >build/evb/eco.log 2>&1 \
	    || { tail -n 30 build/evb/eco.log; exit 1; }
	ODB_IN=build/evb/eco/evb_top.odb DEF_OUT=build/evb/eco/evb_top.def \
	    $(EVB_PIN) $(PNR_EXE) -exit flow/write_def.tcl >build/evb/eco/write_def.log 2>&1
	head -n 4 build/evb/eco/timing.txt

# Routed DEF, merged GDS and netlist where sign-off reads them, and the
# hand-off views below
EVB_VIEWS = $(foreach corner,slow typ fast,build/evb/final/evb_top_$(corner).lib)

final-evb: build/evb/final/evb_top.gds $(EVB_VIEWS)

build/evb/final/evb_top.gds: build/evb/eco/evb_top.odb flow/final_timing.tcl
	$(call evb_seed,eco,5_route)
	$(EVB_PIN) $(EVB_ROUTED_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    >build/evb/final.log 2>&1 || { tail -n 30 build/evb/final.log; exit 1; }
	mkdir -p build/evb/final
	$(foreach ext,odb def v sdc,cp $(EVB_ROUTED)/6_final.$(ext) build/evb/final/evb_top.$(ext) &&) true
	cp $(EVB_ROUTED_REPORTS)/6_final_timing.txt build/evb/final/timing.txt
	cp $(EVB_ROUTED)/6_final.gds build/evb/final/evb_top.gds
	head -n 4 build/evb/final/timing.txt

# Hand-off views for chip integration: the abstract and one timing view a
# corner, each corner in a session of its own, from an SDC without drivers
EVB_LIBS_slow = $(EVB_SLOW_LIBS)
EVB_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(SLICE_VIEWS)/evb_slice_typ.lib
EVB_LIBS_fast = $(EVB_FAST_LIBS)

.PHONY: views-evb
views-evb: $(EVB_VIEWS)

build/evb/final/evb_top_%.lib: build/evb/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl  constraints/evb_views.sdc \
	    build/rules/rcx_%.rules
	ODB_IN=build/evb/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=build/evb/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(EVB_PIN) $(PNR_EXE) -exit flow/abstract.tcl >build/evb/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 build/evb/final/abstract_$*.log; exit 1; }

picture-final-evb: build/evb/final/evb_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(EVB_LEFS)" PICTURE_DEF=build/evb/final/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/build/evb/final/evb_top.png PICTURE_RESOLUTION=3.5 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >build/evb/final/picture.log 2>&1
