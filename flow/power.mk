# Power of the bench's steady windows, included by the top Makefile

POWER_THREADS ?= 3
POWER_CPUS ?= 8-10
POWER_PIN = taskset -c $(POWER_CPUS)
POWER_DIR ?= build/power

include tools/power_sim.mk

POWER_RUNS ?= virus sustained
POWER_ARGS_virus := +test=virus
POWER_ARGS_sustained := +test=sustained
POWER_ARGS_virus_alternate := +test=virus +virus_order=alternate

POWER_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
POWER_LEVELS := $(POWER_SLICES) evb_top

# RTL, the kit's functional models and the bench
POWER_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SIM_FILES := $(FILES_evb) $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_CELL_DIR)/sg13g2_udp.v $(POWER_CELL_DIR)/sg13g2_stdcell.v tb/evb_tb.sv

# Levels: the routed slice, and the top from its final stage once that is
# there, else from placement with estimated wires and ideal clocks
# Taken once, so that a stage saved during the run does not mix in
ifndef POWER_STAGE_evb
POWER_STAGE_evb := $(if $(wildcard build/evb/final/evb_top.odb),final,place)
endif
POWER_ODB_slice := build/slice/final/evb_slice.odb
POWER_ODB_evb = build/evb/$(POWER_STAGE_evb)/evb_top.odb
POWER_PARASITICS_slice := build/slice/final/evb_slice_typ.spef
POWER_TOP_SPEF = $(firstword $(wildcard build/evb/final/evb_top_typ.spef build/evb/final/evb_top.spef \
	build/evb/final/*.spef))
ifndef POWER_PARASITICS_evb
POWER_PARASITICS_evb := $(if $(filter place,$(POWER_STAGE_evb)),estimate,$(or $(POWER_TOP_SPEF),extract))
endif
POWER_SLICE_VIEW = $(firstword $(wildcard build/slice/final/evb_slice_typ.lib build/slice/abstract/evb_slice_typ.lib))
POWER_LIBS_slice = $(SLICE_LIBS_typ)
POWER_LIBS_evb = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(POWER_SLICE_VIEW)
POWER_BLOCKS_slice :=
POWER_BLOCKS_evb := evb_slice

# one level in one run, from the run's RTL activity: $(1) run, $(2) name,
# $(3) scope in the bench, $(4) level
define power_level
	@python3 scripts/power_runs.py map --saif $(POWER_DIR)/$(1)/rtl.saif --scope $(3) \
	    --netlist $(POWER_DIR)/$(4).v --rtl $(FILES_evb) --blocks $(POWER_BLOCKS_$(4)) \
	    --window-ns $$(cut -d' ' -f3 $(POWER_DIR)/$(1)/window.txt) \
	    --report $(POWER_DIR)/$(1)/$(2).map.txt -o $(POWER_DIR)/$(1)/$(2).saif >/dev/null
	@POWER_LIBS="$(POWER_LIBS_$(4))" POWER_ODB=$(POWER_ODB_$(4)) POWER_PARASITICS=$(POWER_PARASITICS_$(4)) \
	    POWER_SDC=constraints/$(4)_func.sdc POWER_SAIF=$(POWER_DIR)/$(1)/$(2).saif \
	    POWER_OUT=$(POWER_DIR)/$(1)/$(2) POWER_THREADS=$(POWER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(POWER_PIN) $(PNR_EXE) -exit scripts/power.tcl >$(POWER_DIR)/$(1)/$(2).log 2>&1 \
	    || { tail -n 30 $(POWER_DIR)/$(1)/$(2).log; exit 1; }
	@mapped=$$(sed -n 's/^  pins annotated //p' $(POWER_DIR)/$(1)/$(2).map.txt); \
	read=$$(sed -n 's/^Annotated \([0-9]*\) pin activities.*/\1/p' $(POWER_DIR)/$(1)/$(2).log); \
	if [ "$$mapped" != "$$read" ]; then \
	    echo "$(2) in $(1): $$read of $$mapped mapped pins were found in the netlist"; exit 1; fi; \
	echo "$(1) $(2): $$(sed -n 's/^  registers //p' $(POWER_DIR)/$(1)/$(2).map.txt) registers with activity, $$mapped pins"

endef

# One run: the bench on the RTL, its steady window, the activity over that
# window, then every level
define power_run
	@rm -rf $(POWER_DIR)/$(1)
	@mkdir -p $(POWER_DIR)/$(1)
	@start=$$(date +%s); \
	$(POWER_PIN) $(call power_bench_sim,$(POWER_DIR)/files.f,$(POWER_ARGS_$(1))) >$(POWER_DIR)/$(1)/bench.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$(1)/bench.log; echo "$(1): the bench failed"; exit 1; }; \
	python3 scripts/power_runs.py window $(POWER_DIR)/$(1)/bench.log >$(POWER_DIR)/$(1)/window.txt; \
	echo "$(1): steady window $$(cat $(POWER_DIR)/$(1)/window.txt) ns, bench in $$(( $$(date +%s) - start )) s"
	@$(call power_window_sim,$(POWER_DIR)/files.f,$(POWER_ARGS_$(1)),$(POWER_DIR)/$(1)/window.txt,$(POWER_DIR)/$(1)/rtl.saif,$(POWER_DIR)/$(1)/activity.log)
	$(foreach slice,$(POWER_SLICES),$(call power_level,$(1),$(slice),evb_tb/dut/$(slice),slice))
	$(call power_level,$(1),evb_top,evb_tb/dut,evb)
endef

.PHONY: power-inputs power-runs

# Netlists written from the databases that are analysed, so that names match
power-inputs:
	@test -f $(POWER_PARASITICS_slice) || { echo "$(POWER_PARASITICS_slice) is missing: route the slice first"; exit 1; }
	@test -f $(POWER_ODB_evb) || { echo "$(POWER_ODB_evb) is missing"; exit 1; }
	@test -n "$(POWER_SLICE_VIEW)" || { echo "no typical timing view of the slice"; exit 1; }
	mkdir -p $(POWER_DIR)
	for file in $(POWER_SIM_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(POWER_DIR)/files.f
	ODB_IN=$(POWER_ODB_slice) NETLIST_OUT=$(POWER_DIR)/slice.v \
	    $(POWER_PIN) $(PNR_EXE) -exit flow/write_netlist.tcl >$(POWER_DIR)/slice_netlist.log 2>&1
	ODB_IN=$(POWER_ODB_evb) NETLIST_OUT=$(POWER_DIR)/evb.v \
	    $(POWER_PIN) $(PNR_EXE) -exit flow/write_netlist.tcl >$(POWER_DIR)/evb_netlist.log 2>&1
	@echo "top from its $(POWER_STAGE_evb) stage, parasitics: $(POWER_PARASITICS_evb)" \
	    | tee $(POWER_DIR)/stages.txt

power-runs: power-inputs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(addprefix power-run-,$(POWER_RUNS)) \
	    POWER_STAGE_evb=$(POWER_STAGE_evb) POWER_PARASITICS_evb=$(POWER_PARASITICS_evb) && \
	python3 scripts/power_runs.py table --dir $(POWER_DIR) --runs $(POWER_RUNS) --levels $(POWER_LEVELS) && \
	echo "power runs: $$(( $$(date +%s) - start )) s"

.PHONY: $(addprefix power-run-,virus sustained virus_alternate)
$(addprefix power-run-,virus sustained virus_alternate): power-run-%:
	$(call power_run,$*)
