# Release 1.6: the slice laid out again from the patched reassembly buffer,
# under release 1.5's top with its slice clocks taken ahead of their delay
# buffers in metal, included by the top Makefile (Physical specification,
# Release 1.6)
#
# The slice is a new run of release 1.1's slice flow and release 1.4's
# spare clusters, made in a copy of the project whose sources are release
# 1.6's patched copy. The top is release 1.5's routed layout with a
# metal-only edit, and each corner's view is written in a session of its
# own.

RATE_TREE := build/rate/tree
RATE_TREE_SOURCES := Makefile flow scripts constraints tools designs signoff
RATE_TREE_PATCHED := rtl tb tests model doc

# The copy: the project's scripts as committed and the patched sources.
# A file is rewritten only when its content changes, so that make in the
# copy redoes only the stages whose inputs changed.
.PHONY: rate-tree
rate-tree: rate-src
	rm -rf $(RATE_TREE).new
	mkdir -p $(RATE_TREE).new $(RATE_TREE)/build
	cp -r $(RATE_TREE_SOURCES) $(RATE_TREE).new/
	cd $(RATE_SRC) && cp -r $(RATE_TREE_PATCHED) $(CURDIR)/$(RATE_TREE).new/
	cd $(RATE_TREE).new && find . -type f | sort | while read -r file; do \
	    cmp -s "$$file" "../tree/$$file" || { mkdir -p "../tree/$$(dirname "$$file")"; cp "$$file" "../tree/$$file"; }; \
	done
	cd $(RATE_TREE) && find $(RATE_TREE_SOURCES) $(RATE_TREE_PATCHED) -type f | sort | while read -r file; do \
	    test -f "../tree.new/$$file" || rm "$$file"; \
	done
	rm -rf $(RATE_TREE).new

# The new slice: synthesis, layout and views by release 1.1's stages, at the
# release's thread counts
RATE_TREE_MAKE = $(MAKE) --no-print-directory -C $(RATE_TREE) THREADS=$(THREADS) PNR_THREADS=$(PNR_THREADS)
RATE_RUN := $(RATE_TREE)/build/slice/final

# The slice's constraints load every output with 10 fF, but some of the
# top's wires from the slices carry 300 to 455 fF. Release 1.1's slice drove
# bist_fail[2] and [3] with a sg13g2_buf_4, and trq_valid and
# shf_out_word[13] with a sg13g2_buf_2, which repairs had put there, and
# the top was built so; the new run left them sg13g2_buf_1, the top missed
# setup by 0.965 ns at bist_fail[2], and trq_valid and shf_out_word[13]
# broke the 300 fF limit of their driver. An ECO on the routed new slice
# gives the four a sg13g2_buf_4, by release 1.2's edit script.
RATE_STRONG_PORTS := bist_fail[2] bist_fail[3] trq_valid shf_out_word[13]
RATE_PORTS := build/rate/slice/ports
RATE_SLICE_PIN = taskset -c 0-$$(($(PNR_THREADS) - 1))

# the port list as a file, rewritten only when it changes
$(RATE_PORTS)/ports.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RATE_STRONG_PORTS)" >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(RATE_PORTS)/evb_slice.odb: $(RATE_RUN)/evb_slice.gds $(RATE_PORTS)/ports.txt flow/rate_ports.tcl flow/eco_apply.tcl
	mkdir -p $(@D)
	ODB_IN=$(RATE_RUN)/evb_slice.odb PATCH_TCL=flow/rate_ports.tcl ODB_OUT=$@.tmp EDITS_OUT=$(@D)/new_cells.txt \
	    NETS_OUT=$(@D)/nets.txt RATE_STRONG_PORTS="$(RATE_STRONG_PORTS)" PNR_THREADS=$(PNR_THREADS) \
	    $(RATE_SLICE_PIN) $(PNR_EXE) -exit flow/eco_apply.tcl >$(@D)/apply.log 2>&1 \
	    || { tail -n 30 $(@D)/apply.log; exit 1; }
	grep -h '^ports:\|^eco:\|Number of violations' $(@D)/apply.log | tail -n 4
	ODB_IN=$@.tmp DEF_OUT=$(@D)/evb_slice.def $(RATE_SLICE_PIN) $(PNR_EXE) -exit flow/write_def.tcl \
	    >$(@D)/write_def.log 2>&1 || { tail -n 30 $(@D)/write_def.log; exit 1; }
	cp $(RATE_RUN)/evb_slice.sdc $(@D)/evb_slice.sdc
	rm -rf $(RATE_TREE)/build/spare/slice/apply
	mv $@.tmp $@

# Release 1.4's spare clusters on the new slice, from the ECO's database.
# The spares' placing and routing is redone whenever that database changes,
# since its rule follows the plan alone and the plan may come out the same.
RATE_SLICE := $(RATE_TREE)/build/spare/slice/final

.PHONY: rate-slice
rate-slice: rate-tree
	+$(RATE_TREE_MAKE) final-slice
	$(MAKE) --no-print-directory $(RATE_PORTS)/evb_slice.odb
	+$(RATE_TREE_MAKE) spare-slice SPARE_START_slice=$(CURDIR)/$(RATE_PORTS)

# Release 1.5's top over the new slice. The new slice's registers take
# their clock 0.514 ns later than release 1.4's (mean arrival 1.955 ns
# against 1.441 ns), and the top's ECO had put five buf_8 at each slice's
# clock pin to bring release 1.1's slice level with the hub (0.49 ns). The
# edit table takes the clock pins of slices 0 and 1 to the leaf net ahead of
# their five buffers, and those of slices 2 and 3 to the first buffer's
# output, because the hub's paths from the BIST controller's bist_data into
# slices 2 and 3 then keep 0.10 ns of setup. The edit is in metal alone, by
# the method of release 1.5: the table's nets are routed in a scratch
# session where every other net is fixed, and spliced into release 1.5's
# DEF. The buffers stay in place, those past the new tap with no load. The
# slice abstract must be the new slice's but for the antenna figures of its
# pins, which the new routing changes.
RATE_DIR = build/rate/evb
RATE_START = build/metal/evb/final
RATE_EDITS = eco/rate/clock_edits.csv
RATE_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(RATE_SLICE)/evb_slice.lef
# The router repeats its result only at the same thread count
RATE_THREADS := 8
RATE_CPUS ?= 0-7
RATE_PIN = taskset -c $(RATE_CPUS)

$(RATE_DIR)/route/scratch.def: $(RATE_START)/evb_top.def $(RATE_EDITS) scripts/metal_def.py $(RATE_SLICE)/evb_slice.lef
	diff <(grep -v ANTENNA $(RATE_SLICE)/evb_slice.lef) <(grep -v ANTENNA $(METAL_SLICE)/evb_slice.lef)
	mkdir -p $(@D)
	python3 scripts/metal_def.py scratch --def $< --edits $(RATE_EDITS) --lef $(RATE_LEFS) --top-layer Metal5 \
	    --out $@.tmp --nets $(@D)/nets.txt --report $(@D)/scratch.txt
	sort -o $(@D)/nets.txt $(@D)/nets.txt
	mv $@.tmp $@

$(RATE_DIR)/route/routed.def: $(RATE_DIR)/route/scratch.def flow/metal_route.tcl
	METAL_LEFS="$(RATE_LEFS)" SCRATCH_DEF=$< METAL_NETS=$(@D)/nets.txt ROUTED_DEF=$@.tmp METAL_TOP_LAYER=Metal5 \
	    DRC_OUT=$(CURDIR)/$(@D)/drc.rpt ANTENNA_OUT=$(@D)/antenna.rpt PNR_THREADS=$(RATE_THREADS) \
	    $(RATE_PIN) $(PNR_EXE) -exit flow/metal_route.tcl >$(@D)/route.log 2>&1 \
	    || { tail -n 30 $(@D)/route.log; exit 1; }
	grep -h 'metal route:\|Number of violations\|ANT-0002' $(@D)/route.log | tail -n 3
	@test ! -s $(@D)/drc.rpt || { echo "router markers left: $(@D)/drc.rpt"; exit 1; }
	@grep -q 'Found [0-9]* net violations' $(@D)/route.log || { echo "no antenna report in $(@D)/route.log"; exit 1; }
	@if grep '^Net: ' $(@D)/antenna.rpt | cut -d' ' -f2 | grep -qxF -f $(@D)/nets.txt; then \
	    echo "antenna violations on the table's nets: $(@D)/antenna.rpt"; exit 1; fi
	mv $@.tmp $@

$(RATE_DIR)/route/spliced.def: $(RATE_DIR)/route/routed.def
	python3 scripts/metal_def.py splice --def $(RATE_START)/evb_top.def --edits $(RATE_EDITS) --lef $(RATE_LEFS) --top-layer Metal5 \
	    --scratch $(RATE_DIR)/route/scratch.def --routed $< --out $@.tmp --report $(@D)/splice.txt
	tail -n 1 $(@D)/splice.txt
	mv $@.tmp $@

# Report and GDS by the release's final stage, in a flow variant of its
# own; release 1.5's fill stays, so its step is not run
RATE_WORK = $(CURDIR)/$(RATE_DIR)/orfs
RATE_RESULTS = $(RATE_WORK)/results/ihp-sg13g2/evb/rate
RATE_REPORTS = $(RATE_WORK)/reports/ihp-sg13g2/evb/rate
RATE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(RATE_WORK) FLOW_VARIANT=rate \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(RATE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_metal)) SLICE_VIEWS=$(CURDIR)/$(RATE_SLICE)

$(RATE_DIR)/final/evb_top.gds: $(RATE_DIR)/route/spliced.def flow/metal_load.tcl flow/final_timing.tcl \
	    $(RATE_SLICE)/evb_slice.gds $(foreach corner,slow typ fast,$(RATE_SLICE)/evb_slice_$(corner).lib)
	rm -rf $(RATE_WORK)
	mkdir -p $(RATE_RESULTS) $(@D)
	METAL_LEFS="$(RATE_LEFS)" SPLICED_DEF=$< ODB_OUT=$(RATE_RESULTS)/6_1_fill.odb \
	    $(RATE_PIN) $(PNR_EXE) -exit flow/metal_load.tcl >$(RATE_DIR)/load.log 2>&1 \
	    || { tail -n 30 $(RATE_DIR)/load.log; exit 1; }
	grep -h 'metal load:' $(RATE_DIR)/load.log
	cp $(RATE_START)/evb_top.sdc $(RATE_RESULTS)/5_route.sdc
	cp $(RATE_START)/evb_top.sdc $(RATE_RESULTS)/6_1_fill.sdc
	$(RATE_PIN) $(RATE_FLOW) do-6_final.sdc do-6_report do-gds >$(RATE_DIR)/final.log 2>&1 \
	    || { tail -n 30 $(RATE_DIR)/final.log; exit 1; }
	$(foreach ext,odb def v sdc,cp $(RATE_RESULTS)/6_final.$(ext) $(@D)/evb_top.$(ext) &&) true
	cp $(RATE_REPORTS)/6_final_timing.txt $(@D)/timing.txt
	cp $(RATE_RESULTS)/6_final.gds $@
	head -n 4 $(@D)/timing.txt

# One view per corner, each in a session of its own
$(RATE_DIR)/final/evb_top_%.lib: SLICE_VIEWS = $(CURDIR)/$(RATE_SLICE)
$(RATE_DIR)/final/evb_top_%.lib: $(RATE_DIR)/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(RATE_DIR)/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(RATE_DIR)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(RATE_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(RATE_DIR)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(RATE_DIR)/final/abstract_$*.log; exit 1; }

RATE_VIEWS = $(foreach corner,slow typ fast,$(RATE_DIR)/final/evb_top_$(corner).lib)

.PHONY: rate-evb
rate-evb: rate-slice metal-evb
	$(MAKE) --no-print-directory $(RATE_VIEWS)

# Pictures: the new slice for the run record, its straps on Metal5 hidden,
# and the README's routed top, supply straps hidden
.PHONY: rate-picture rate-readme-picture
rate-picture: $(RATE_SLICE)/evb_slice.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(RATE_SLICE)/evb_slice.def \
	    PICTURE_PNG=$(CURDIR)/runs/rate_slice.png PICTURE_RESOLUTION=2.4 \
	    PICTURE_HIDE="Layers/TopMetal1 Layers/Metal5" \
	    openroad -no_init -exit flow/picture.tcl >build/rate/slice_picture.log 2>&1

rate-readme-picture: $(RATE_DIR)/final/evb_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(RATE_LEFS)" PICTURE_DEF=$(RATE_DIR)/final/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/doc/evb_top_routed.png PICTURE_RESOLUTION=3 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >$(RATE_DIR)/final/readme_picture.log 2>&1
