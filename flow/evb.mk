# Physical flow of the top level, included by the top Makefile
#
# The top reads the slice's abstract and timing views from
# build/slice/abstract. Each stage leaves its database and a DEF in
# build/evb/STAGE/, and the flow's own work folder is build/evb/orfs.

EVB_WORK = $(CURDIR)/build/evb/orfs
EVB_RESULTS = $(EVB_WORK)/results/ihp-sg13g2/evb/base
EVB_NETLIST ?= build/evb/synth/evb_top.v
SLICE_VIEWS = $(CURDIR)/build/slice/abstract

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

$(EVB_RESULTS)/1_2_yosys.v: $(EVB_NETLIST) constraints/evb_layout.sdc
	mkdir -p $(EVB_RESULTS)
	cp $(EVB_NETLIST) $(EVB_RESULTS)/1_2_yosys.v
	cp constraints/evb_layout.sdc $(EVB_RESULTS)/1_2_yosys.sdc

floorplan-evb: $(EVB_RESULTS)/1_2_yosys.v abstract-slice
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

# The README's picture, smaller, from the same placed top
readme-picture: picture-evb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(EVB_LEFS)" PICTURE_DEF=build/evb/place/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/doc/evb_top_placed.png PICTURE_RESOLUTION=6 \
	    PICTURE_HIDE="Layers/Metal1 Layers/Metal5" \
	    openroad -no_init -exit flow/picture.tcl >build/evb/place/readme_picture.log 2>&1

clean-evb:
	rm -rf build/evb/orfs build/evb/floorplan build/evb/place build/evb/grt
