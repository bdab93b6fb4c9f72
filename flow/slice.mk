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

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) constraints/slice_layout.sdc
	mkdir -p $(SLICE_RESULTS)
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

clean-slice:
	rm -rf build/slice/orfs build/slice/floorplan build/slice/place build/slice/grt build/slice/abstract

# Picture of the placed slice, signal layers and macros only
SLICE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,256x64 256x32,$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

picture-slice:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=build/slice/place/evb_slice.def \
	    PICTURE_PNG=$(CURDIR)/build/slice/place/evb_slice.png PICTURE_RESOLUTION=1.8 \
	    PICTURE_HIDE="Layers/TopMetal1 Layers/Metal1 Layers/Metal5" \
	    openroad -no_init -exit flow/picture.tcl >build/slice/place/picture.log 2>&1
