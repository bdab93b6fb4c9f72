# Release 1.2: functional ECO of the top on release 1.1's routed layout,
# included by the top Makefile
#
# The patches in eco/ are applied to a copy of the sources in build/eco/src,
# whose files are rewritten only when their content changes. The slice is
# not touched: the top's ECO reads its released views.

ECO_SRC := build/eco/src
ECO_EVB := build/eco/evb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb tests model signoff designs

ECO_PIN = taskset -c 0-$$(($(PNR_THREADS) - 1))

# Patched sources: a fresh copy in a scratch folder, then each file that
# differs replaces the one in build/eco/src, so that a later stage is
# redone only where a patch changed its input
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new <$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC).new && find . -type f | sort | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO_SRC) && find . -type f | sort | while read -r file; do \
	    test -f "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(ECO_SRC).new

# Synthesis of the patched top, as the release synthesizes the top
TOP_eco := evb_top
BLACKBOXES_eco := evb_slice
FILES_eco := $(addprefix $(ECO_SRC)/,$(FILES_evb))
SYNTH_DIR_eco := $(ECO_EVB)/synth
SYNTH_SDC_eco := constraints/evb_layout.sdc
SYNTH_NETLIST_eco := $(ECO_EVB)/synth/evb_top.v

.PHONY: synth-eco
synth-eco: eco-src
	$(MAKE) --no-print-directory $(SYNTH_NETLIST_eco)

$(SYNTH_NETLIST_eco): $(FILES_eco) $(wildcard constraints/evb_*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,eco)

# The patch: registers whose inputs changed between the released and the
# patched synthesis, and their new cones built on the routed netlist
ECO_START := build/evb/final
$(ECO_START)/evb_top.odb: $(ECO_START)/evb_top.gds
build/evb/eco/rcx_max.rules: build/evb/eco/evb_top.odb

ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	build/slice/final/evb_slice.lef

.PHONY: eco-patch eco-apply eco-repair eco-final eco-views eco-evb
eco-patch: $(ECO_EVB)/patch/edits.tcl

$(ECO_EVB)/patch/edits.tcl: $(SYNTH_NETLIST_eco) $(SYNTH_NETLIST_evb) $(ECO_START)/evb_top.v scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(SYNTH_NETLIST_evb) --patched $(SYNTH_NETLIST_eco) \
	    --layout $(ECO_START)/evb_top.v --lef $(ECO_LEFS) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tcl $@.tmp --summary $(@D)/summary.txt
	mv $@.tmp $@

# The patch's self-check must refuse a result held to the released
# synthesis, which lacks the closing step
.PHONY: eco-patch-bad
eco-patch-bad: $(SYNTH_NETLIST_eco) $(SYNTH_NETLIST_evb) $(ECO_START)/evb_top.v
	mkdir -p $(ECO_EVB)/patch_bad
	@if python3 scripts/eco_patch.py --released $(SYNTH_NETLIST_evb) --patched $(SYNTH_NETLIST_eco) \
	    --expect $(SYNTH_NETLIST_evb) --layout $(ECO_START)/evb_top.v --lef $(ECO_LEFS) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --tcl $(ECO_EVB)/patch_bad/edits.tcl --summary $(ECO_EVB)/patch_bad/summary.txt \
	    >$(ECO_EVB)/patch_bad/patch.log 2>&1; then \
	    echo "patch held to the released synthesis: self-check passed"; exit 1; fi
	grep -q 'differs from the patched synthesis' $(ECO_EVB)/patch_bad/patch.log \
	    || { tail -n 5 $(ECO_EVB)/patch_bad/patch.log; exit 1; }
	grep -o 'differs from the patched synthesis at [0-9]* register inputs' $(ECO_EVB)/patch_bad/patch.log
	@echo "patch held to the released synthesis: refused as expected"

# Edits, placement of the new cells and routing of the nets they touch

eco-apply: $(ECO_EVB)/apply/evb_top.odb

$(ECO_EVB)/apply/evb_top.odb: $(ECO_EVB)/patch/edits.tcl $(ECO_START)/evb_top.odb flow/eco_apply.tcl
	mkdir -p $(@D)
	ODB_IN=$(ECO_START)/evb_top.odb PATCH_TCL=$< ODB_OUT=$@ EDITS_OUT=$(@D)/new_cells.txt NETS_OUT=$(@D)/nets.txt \
	    PNR_THREADS=$(PNR_THREADS) $(ECO_PIN) $(PNR_EXE) -exit flow/eco_apply.tcl >$(@D)/apply.log 2>&1 \
	    || { tail -n 30 $(@D)/apply.log; exit 1; }
	grep -h '^eco:\|DPL-9537\|Number of violations' $(@D)/apply.log | tail -n 3

# Repair on the ECO's extraction, to the margins that the timing
# specification derives (Repair margins): 0.15 ns of setup and 0.103 ns of
# hold at the top
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN ?= 0.103

eco-repair: $(ECO_EVB)/repair/evb_top.odb

$(ECO_EVB)/repair/evb_top.odb: $(ECO_EVB)/apply/evb_top.odb $(PNR_ECO_FUNCTIONAL_SCRIPT) build/evb/eco/rcx_max.rules \
	    flow/cut_resistance.tcl flow/remove_dangling.tcl flow/stage_timing.tcl constraints/evb_layout.sdc
	mkdir -p $(@D)
	ODB_IN=$< NEW_CELLS=$(ECO_EVB)/apply/new_cells.txt ECO_NETS=$(ECO_EVB)/apply/nets.txt SDC_IN=constraints/evb_layout.sdc ODB_OUT=$@ SDC_OUT=$(@D)/evb_top.sdc \
	    TIMING_OUT=$(@D)/timing.txt CORNERS="slow fast" \
	    SLOW_LIBS="$(EVB_SLOW_LIBS)" FAST_LIBS="$(EVB_FAST_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	    PNR_THREADS=$(PNR_THREADS) FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    ECO_RULES=build/evb/eco/rcx_max.rules ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_AREA_PER_PERIOD=100 FLOW_DIR=$(CURDIR)/flow \
	    $(ECO_PIN) $(PNR_EXE) -exit $(PNR_ECO_FUNCTIONAL_SCRIPT) >$(@D)/repair.log 2>&1 \
	    || { tail -n 30 $(@D)/repair.log; exit 1; }
	ODB_IN=$@ DEF_OUT=$(@D)/evb_top.def $(ECO_PIN) $(PNR_EXE) -exit flow/write_def.tcl >$(@D)/write_def.log 2>&1
	head -n 4 $(@D)/timing.txt

# Fill, report and the merged GDS by the release's final stage, in a flow
# variant of its own
ECO_WORK = $(CURDIR)/$(ECO_EVB)/orfs
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/evb/eco
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/evb/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_eco)) SLICE_VIEWS=$(SLICE_VIEWS)

eco-final: $(ECO_EVB)/final/evb_top.gds

$(ECO_EVB)/final/evb_top.gds: $(ECO_EVB)/repair/evb_top.odb flow/final_timing.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_EVB)/repair/evb_top.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_EVB)/repair/evb_top.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_PIN) $(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    >$(ECO_EVB)/final.log 2>&1 || { tail -n 30 $(ECO_EVB)/final.log; exit 1; }
	mkdir -p $(@D)
	$(foreach ext,odb def v sdc,cp $(ECO_RESULTS)/6_final.$(ext) $(@D)/evb_top.$(ext) &&) true
	cp $(ECO_REPORTS)/6_final_timing.txt $(@D)/timing.txt
	cp $(ECO_RESULTS)/6_final.gds $@
	head -n 4 $(@D)/timing.txt

# Hand-off views of the ECO's top, each corner in a session of its own
ECO_VIEWS = $(foreach corner,slow typ fast,$(ECO_EVB)/final/evb_top_$(corner).lib)

eco-views: $(ECO_VIEWS)

$(ECO_EVB)/final/evb_top_%.lib: $(ECO_EVB)/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(ECO_EVB)/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(ECO_EVB)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(ECO_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(ECO_EVB)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(ECO_EVB)/final/abstract_$*.log; exit 1; }

# The whole ECO of the top, from the released layout to its views
eco-evb: synth-eco
	$(MAKE) --no-print-directory $(ECO_VIEWS)

# The ECO's new cells marked on the top's outline, for the run record;
# the Python needs the klayout module
PYTHON_EXE ?= python3
.PHONY: eco-picture
eco-picture: $(ECO_EVB)/final/evb_top.gds
	$(PYTHON_EXE) scripts/eco_picture.py --start $(ECO_START)/evb_top.def --final $(ECO_EVB)/final/evb_top.def \
	    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef build/slice/final/evb_slice.lef \
	    -o runs/eco_release12.png
