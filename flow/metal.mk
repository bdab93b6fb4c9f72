# Release 1.5: the TIMEOUT range held in metal on release 1.4's routed top,
# included by the top Makefile (Physical specification, Release 1.5)
#
# The committed edit table rewires spares of the hub's clusters. Its nets
# are routed in a scratch session where every other net is fixed, then
# spliced into release 1.4's DEF, which keeps every other line. No cell is
# added, moved or resized, and fill stays. The release's final stage then
# reports and streams the result, and each corner's view is written in a
# session of its own.

METAL_DIR = build/metal/evb
METAL_START = build/spare/evb/final
METAL_SLICE = build/spare/slice/final
METAL_EDITS = eco/metal/edits.csv
# The router repeats its result only at the same thread count, so the
# count is fixed; the cores may move
METAL_THREADS := 8
METAL_CPUS ?= 0-7
METAL_PIN = taskset -c $(METAL_CPUS)
METAL_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(METAL_SLICE)/evb_slice.lef

.PHONY: metal-probe metal-plan-check metal-route metal-final metal-evb

# Spares that a fix cannot take on release 1.4's top: outputs that the
# router cannot enter, and spares on ties with wiring above Metal4. Made
# again, the list must come out as committed.
metal-probe: $(METAL_START)/evb_top.def
	rm -rf $(METAL_DIR)/probe
	mkdir -p $(METAL_DIR)/probe
	$(METAL_PIN) python3 scripts/metal_probe.py --def $< --lef $(METAL_LEFS) --work $(METAL_DIR)/probe \
	    --out $(METAL_DIR)/probe/unusable.txt --pnr $(PNR_EXE) --threads $(METAL_THREADS)
	cmp $(METAL_DIR)/probe/unusable.txt eco/metal/unusable.txt
	@echo "unusable spares as committed"

# The committed edit table and budget are the planner's on release 1.4's
# routed top; made again, they must come out the same
metal-plan-check: $(METAL_START)/evb_top.def
	mkdir -p $(METAL_DIR)/plan
	python3 scripts/metal_plan.py --netlist $(METAL_START)/evb_top.v --def $(METAL_START)/evb_top.def \
	    --edits $(METAL_DIR)/plan/edits.csv --budget $(METAL_DIR)/plan/budget.csv --summary $(METAL_DIR)/plan/summary.txt
	cmp $(METAL_DIR)/plan/edits.csv $(METAL_EDITS)
	cmp $(METAL_DIR)/plan/budget.csv eco/metal/budget.csv
	@echo "edit table and budget as committed"

# Scratch DEF, routing of the table's nets, splice
$(METAL_DIR)/route/scratch.def: $(METAL_START)/evb_top.def $(METAL_EDITS) scripts/metal_def.py
	mkdir -p $(@D)
	python3 scripts/metal_def.py scratch --def $< --edits $(METAL_EDITS) --lef $(METAL_LEFS) \
	    --out $@.tmp --nets $(@D)/nets.txt --report $(@D)/scratch.txt
	sort -o $(@D)/nets.txt $(@D)/nets.txt
	mv $@.tmp $@

$(METAL_DIR)/route/routed.def: $(METAL_DIR)/route/scratch.def flow/metal_route.tcl
	METAL_LEFS="$(METAL_LEFS)" SCRATCH_DEF=$< METAL_NETS=$(@D)/nets.txt ROUTED_DEF=$@.tmp \
	    DRC_OUT=$(CURDIR)/$(@D)/drc.rpt ANTENNA_OUT=$(@D)/antenna.rpt PNR_THREADS=$(METAL_THREADS) \
	    $(METAL_PIN) $(PNR_EXE) -exit flow/metal_route.tcl >$(@D)/route.log 2>&1 \
	    || { tail -n 30 $(@D)/route.log; exit 1; }
	grep -h 'metal route:\|Number of violations\|ANT-0002' $(@D)/route.log | tail -n 3
	@test ! -s $(@D)/drc.rpt || { echo "router markers left: $(@D)/drc.rpt"; exit 1; }
	@grep -q 'Found 0 net violations' $(@D)/route.log || { echo "antenna violations: $(@D)/antenna.rpt"; exit 1; }
	mv $@.tmp $@

$(METAL_DIR)/route/spliced.def: $(METAL_DIR)/route/routed.def
	python3 scripts/metal_def.py splice --def $(METAL_START)/evb_top.def --edits $(METAL_EDITS) --lef $(METAL_LEFS) \
	    --scratch $(METAL_DIR)/route/scratch.def --routed $< --out $@.tmp --report $(@D)/splice.txt
	tail -n 1 $(@D)/splice.txt
	mv $@.tmp $@

metal-route: $(METAL_DIR)/route/spliced.def

# Report and GDS by the release's final stage, in a flow variant of its
# own; the fill that release 1.4 placed stays, so its step is not run
METAL_WORK = $(CURDIR)/$(METAL_DIR)/orfs
METAL_RESULTS = $(METAL_WORK)/results/ihp-sg13g2/evb/metal
METAL_REPORTS = $(METAL_WORK)/reports/ihp-sg13g2/evb/metal
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(METAL_WORK) FLOW_VARIANT=metal \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(METAL_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_eco)) SLICE_VIEWS=$(CURDIR)/$(METAL_SLICE)

$(METAL_DIR)/final/evb_top.gds: $(METAL_DIR)/route/spliced.def flow/metal_load.tcl flow/final_timing.tcl \
	    $(METAL_SLICE)/evb_slice.gds $(foreach corner,slow typ fast,$(METAL_SLICE)/evb_slice_$(corner).lib)
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_RESULTS) $(@D)
	METAL_LEFS="$(METAL_LEFS)" SPLICED_DEF=$< ODB_OUT=$(METAL_RESULTS)/6_1_fill.odb \
	    $(METAL_PIN) $(PNR_EXE) -exit flow/metal_load.tcl >$(METAL_DIR)/load.log 2>&1 \
	    || { tail -n 30 $(METAL_DIR)/load.log; exit 1; }
	grep -h 'metal load:' $(METAL_DIR)/load.log
	cp $(METAL_START)/evb_top.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_START)/evb_top.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_PIN) $(METAL_FLOW) do-6_final.sdc do-6_report do-gds >$(METAL_DIR)/final.log 2>&1 \
	    || { tail -n 30 $(METAL_DIR)/final.log; exit 1; }
	$(foreach ext,odb def v sdc,cp $(METAL_RESULTS)/6_final.$(ext) $(@D)/evb_top.$(ext) &&) true
	cp $(METAL_REPORTS)/6_final_timing.txt $(@D)/timing.txt
	cp $(METAL_RESULTS)/6_final.gds $@
	head -n 4 $(@D)/timing.txt

metal-final: $(METAL_DIR)/final/evb_top.gds

# One view per corner, each in a session of its own
$(METAL_DIR)/final/evb_top_%.lib: SLICE_VIEWS = $(CURDIR)/$(METAL_SLICE)
$(METAL_DIR)/final/evb_top_%.lib: $(METAL_DIR)/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(METAL_DIR)/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(METAL_DIR)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(METAL_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(METAL_DIR)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(METAL_DIR)/final/abstract_$*.log; exit 1; }

METAL_VIEWS = $(foreach corner,slow typ fast,$(METAL_DIR)/final/evb_top_$(corner).lib)

# The top from release 1.4's routed top, on release 1.4's slice
metal-evb: spare-evb
	$(MAKE) --no-print-directory $(METAL_VIEWS)

# The paths through the fix's nets as one class, at the timing
# specification's margins (0.10 ns of setup, 0.05 ns of hold): estimated
# from placement before sign-off, then on sign-off's extraction
METAL_CHECKS = build/metal/checks
METAL_SIGNOFF_DIR ?= build/signoff/evb_metal
METAL_PATH_CPUS ?= 0-3
METAL_SPEF_slow = slow_1p08V_125C.spef
METAL_SPEF_fast = fast_1p32V_m40C.spef
METAL_ENDPOINTS = 7

# one session: $(1) corner, $(2) odb, $(3) SDC, $(4) SPEF or empty, $(5)
# report, $(6) endpoints if not the class's own
metal_paths = PATH_THREADS=4 PATH_SETUP_MARGIN=0.10 PATH_HOLD_MARGIN=0.05 PATH_ENDPOINTS=$(or $(6),$(METAL_ENDPOINTS)) \
	PATH_LIBS="$(EVB_LIBS_$(1))" PATH_ODB=$(2) PATH_SDC=$(3) PATH_SPEF=$(4) PATH_MODE=func PATH_CORNER=$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(METAL_PATH_CPUS) timeout 900 $(PNR_EXE) -exit scripts/metal_paths.tcl >$(5) 2>&1

.PHONY: metal-paths-estimate metal-paths metal-paths-bad

metal-paths-estimate metal-paths metal-paths-bad: SLICE_VIEWS = $(CURDIR)/$(METAL_SLICE)

metal-paths-estimate: $(METAL_DIR)/final/evb_top.gds
	@mkdir -p $(METAL_CHECKS)
	@failed=""; \
	$(foreach corner,slow fast,$(call metal_paths,$(corner),$(METAL_DIR)/final/evb_top.odb,constraints/evb_func.sdc,,$(METAL_CHECKS)/paths_estimate_$(corner).txt) \
	    || failed="$$failed $(corner)"; grep -v '^\[\|^read \|generated-by' $(METAL_CHECKS)/paths_estimate_$(corner).txt;) \
	test -z "$$failed"

metal-paths: $(METAL_DIR)/final/evb_top.gds
	@mkdir -p $(METAL_CHECKS)
	@failed=""; \
	$(foreach corner,slow fast,$(call metal_paths,$(corner),$(METAL_DIR)/final/evb_top.odb,constraints/evb_func.sdc,$(METAL_SIGNOFF_DIR)/parasitics/$(METAL_SPEF_$(corner)),$(METAL_CHECKS)/paths_$(corner).txt) \
	    || failed="$$failed $(corner)"; grep -v '^\[\|^read \|generated-by' $(METAL_CHECKS)/paths_$(corner).txt;) \
	test -z "$$failed"

# Faulty cases: release 1.4's top, which has no such net; the period cut
# to 2.5 ns with 2 ns of hold uncertainty; a class that should end at one
# endpoint more
metal-paths-bad: $(METAL_DIR)/final/evb_top.gds
	@mkdir -p $(METAL_CHECKS)/bad
	sed -e 's/^set core_period 6.25/set core_period 2.5/' constraints/evb_func.sdc >$(METAL_CHECKS)/bad/evb_func.sdc
	printf 'set_clock_uncertainty -hold 2.0 [get_clocks core_clk]\n' >>$(METAL_CHECKS)/bad/evb_func.sdc
	@grep -q '^set core_period 2.5' $(METAL_CHECKS)/bad/evb_func.sdc || { echo "period not cut"; exit 1; }
	@failed=""; \
	if $(call metal_paths,slow,$(METAL_START)/evb_top.odb,constraints/evb_func.sdc,,$(METAL_CHECKS)/bad/release14.txt); then \
	    failed="$$failed release14"; fi; \
	grep -q 'FAIL (no net metal_\* in the layout)' $(METAL_CHECKS)/bad/release14.txt || failed="$$failed release14"; \
	if $(call metal_paths,slow,$(METAL_DIR)/final/evb_top.odb,$(METAL_CHECKS)/bad/evb_func.sdc,,$(METAL_CHECKS)/bad/cut.txt); then \
	    failed="$$failed cut"; fi; \
	grep -q '^FAULT setup at' $(METAL_CHECKS)/bad/cut.txt && grep -q '^FAULT hold at' $(METAL_CHECKS)/bad/cut.txt \
	    || failed="$$failed cut"; \
	if $(call metal_paths,slow,$(METAL_DIR)/final/evb_top.odb,constraints/evb_func.sdc,,$(METAL_CHECKS)/bad/count.txt,8); then \
	    failed="$$failed count"; fi; \
	grep -q '^FAULT the class ends at 7 endpoints, 8 expected' $(METAL_CHECKS)/bad/count.txt || failed="$$failed count"; \
	grep -h '^metal paths: FAIL\|^FAULT the class' $(METAL_CHECKS)/bad/*.txt | sort | uniq -c; \
	if [ -n "$$failed" ]; then echo "faulty cases that did not fail as expected:$$failed"; exit 1; fi
	@echo "faulty cases fail as expected"

# Pictures: the fix's wires over the hub for the run record, and the README's
# routed top, supply straps hidden (the Python needs the klayout module)
.PHONY: metal-picture metal-readme-picture
metal-picture: $(METAL_DIR)/final/evb_top.gds
	$(PYTHON_EXE) scripts/metal_picture.py --start $(METAL_START)/evb_top.def --def $(METAL_DIR)/final/evb_top.def \
	    --edits $(METAL_EDITS) \
	    --lef $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef -o runs/metal_fix.png

metal-readme-picture: $(METAL_DIR)/final/evb_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(METAL_LEFS)" PICTURE_DEF=$(METAL_DIR)/final/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/doc/evb_top_routed.png PICTURE_RESOLUTION=3 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >$(METAL_DIR)/final/readme_picture.log 2>&1
