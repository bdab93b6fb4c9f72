# Power of the bench's steady windows and the flat static drop, included by
# the top Makefile

POWER_THREADS ?= 3
POWER_CPUS ?= 0-$(shell expr $(POWER_THREADS) - 1)
POWER_PIN = taskset -c $(POWER_CPUS)
POWER_DIR ?= build/power
IR_DIR ?= build/ir

include tools/power_sim.mk

POWER_RUNS ?= virus virus_alternate sustained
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
# there, else from placement with estimated wires and ideal clocks. Both are
# copied into the run's own folder first, so that a stage saved meanwhile
# can't mix in. The stage is taken once for the same reason.
ifndef POWER_STAGE_evb
POWER_STAGE_evb := $(if $(wildcard build/evb/final/evb_top.odb),final,place)
endif
POWER_FROM_slice := build/slice/final
POWER_FROM_evb = build/evb/$(POWER_STAGE_evb)
POWER_TOP_SPEF = $(firstword $(wildcard $(POWER_FROM_evb)/evb_top_typ.spef $(POWER_FROM_evb)/evb_top.spef))
POWER_SLICE_VIEW = $(firstword $(wildcard build/slice/final/evb_slice_typ.lib build/slice/abstract/evb_slice_typ.lib))
POWER_INPUTS := $(POWER_DIR)/inputs

POWER_ODB_slice := $(POWER_INPUTS)/evb_slice.odb
POWER_ODB_evb := $(POWER_INPUTS)/evb_top.odb
POWER_PARASITICS_slice := $(POWER_INPUTS)/evb_slice_typ.spef
ifndef POWER_PARASITICS_evb
POWER_PARASITICS_evb := $(if $(filter place,$(POWER_STAGE_evb)),estimate,$(if $(POWER_TOP_SPEF),$(POWER_INPUTS)/evb_top.spef,extract))
endif
POWER_LIBS_slice = $(SLICE_LIBS_typ)
POWER_LIBS_evb = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(POWER_INPUTS)/evb_slice_typ.lib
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

# The databases, DEFs and parasitics that are analysed, and netlists
# written from the databases, so that names match
power-inputs:
	@for file in $(POWER_FROM_slice)/evb_slice.odb $(POWER_FROM_slice)/evb_slice.def \
	    $(POWER_FROM_slice)/evb_slice_typ.spef $(POWER_FROM_evb)/evb_top.odb $(POWER_FROM_evb)/evb_top.def; do \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@test -n "$(POWER_SLICE_VIEW)" || { echo "no typical timing view of the slice"; exit 1; }
	@rm -rf $(POWER_INPUTS)
	@mkdir -p $(POWER_INPUTS)
	cp $(POWER_FROM_slice)/evb_slice.odb $(POWER_FROM_slice)/evb_slice.def $(POWER_FROM_slice)/evb_slice_typ.spef \
	    $(POWER_FROM_evb)/evb_top.odb $(POWER_FROM_evb)/evb_top.def $(POWER_INPUTS)/
	cp $(POWER_SLICE_VIEW) $(POWER_INPUTS)/evb_slice_typ.lib
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_SPEF) $(POWER_INPUTS)/evb_top.spef)
	@for file in $(POWER_SIM_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(POWER_DIR)/files.f
	@ODB_IN=$(POWER_ODB_slice) NETLIST_OUT=$(POWER_DIR)/slice.v \
	    $(POWER_PIN) $(PNR_EXE) -exit flow/write_netlist.tcl >$(POWER_DIR)/slice_netlist.log 2>&1
	@ODB_IN=$(POWER_ODB_evb) NETLIST_OUT=$(POWER_DIR)/evb.v \
	    $(POWER_PIN) $(PNR_EXE) -exit flow/write_netlist.tcl >$(POWER_DIR)/evb_netlist.log 2>&1
	@{ echo "slice from $(POWER_FROM_slice), top from $(POWER_FROM_evb), top parasitics: $(POWER_PARASITICS_evb)"; \
	    ls -l --time-style=+%F.%T $(POWER_FROM_slice)/evb_slice.odb $(POWER_FROM_evb)/evb_top.odb; } \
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

# Flat static drop: the DEFs of the databases that the power runs read, fed
# at the twelve taps that the outline generator places on the bars
IR_RUNS ?= virus sustained
IR_TOP_DEF := $(POWER_INPUTS)/evb_top.def
IR_SLICE_DEF := $(POWER_INPUTS)/evb_slice.def
IR_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
IR_FEEDS := $(IR_DIR)/feeds.toml
IR_BAD := tests/cases/ir_bad

# The slice's own sign-off run: its figure at virus power, and its power table
IR_SLICE_SIGNOFF_MV ?= 1.644
IR_SLICE_SIGNOFF_POWER ?= $(firstword $(wildcard build/signoff/slice/power/instances.tsv \
	build/signoff_slice/power/instances.tsv))

# The virus run is judged in the payload order with the higher drop, and
# its hot spots are those of that order; IR_TRACK gives an earlier list,
# whose spots are then reported again with the drop now
IR_ARGS_virus = --other-order virus_alternate=$(POWER_DIR)/virus_alternate/instances.csv \
	$(if $(IR_TRACK),--track $(IR_TRACK))

# drop of one run: $(1) run, $(2) top DEF, $(3) feeds, $(4) output folder
ir_solve = $(POWER_PIN) python3 scripts/flat_ir.py die --top-def $(2) --slice-def $(IR_SLICE_DEF) \
	--tech-lef $(TECH_LEF) --lef $(IR_LEFS) --power $(POWER_DIR)/$(1)/instances.csv --feeds $(3) \
	--run $(1) --out $(4) $(IR_ARGS_$(1))

.PHONY: ir-feeds flat-ir flat-ir-check flat-ir-bad flat-ir-order

# Feed points as the outline generator writes them, from the committed
# outline's slice area; its other figures must come out as committed, and
# the top's sign-off must name the same feed points
ir-feeds:
	@mkdir -p $(IR_DIR)
	@python3 flow/floorplan.py --slice-area $(SLICE_CELL_AREA) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    -o $(IR_DIR)/outline.mk --sources $(IR_FEEDS) >$(IR_DIR)/outline.log 2>&1
	@diff <(grep '^export' $(IR_DIR)/outline.mk) <(grep '^export' flow/outline.mk) \
	    || { echo "the outline generator no longer gives flow/outline.mk"; exit 1; }
	@python3 -c 'import sys, tomllib; \
	    feeds = tomllib.load(open(sys.argv[1], "rb"))["sources"]; \
	    listed = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
	    same = {net: sorted(points) for net, points in feeds.items()} == {net: sorted(points) for net, points in listed.items()}; \
	    sys.exit(0 if same else "signoff/evb.toml names other feed points than the outline gives")' \
	    $(IR_FEEDS) signoff/evb.toml

flat-ir: power-runs ir-feeds
	@start=$$(date +%s); failed=""; \
	$(foreach run,$(IR_RUNS),$(call ir_solve,$(run),$(IR_TOP_DEF),$(IR_FEEDS),$(IR_DIR)/$(run)) \
	    >$(IR_DIR)/$(run).log 2>&1 || failed="$$failed $(run)"; cat $(IR_DIR)/$(run).log;) \
	python3 scripts/flat_ir.py compare $(foreach run,$(IR_RUNS),$(IR_DIR)/$(run)/summary.json) 2>/dev/null; \
	echo "flat drop: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "flat drop failed:$$failed"; exit 1; fi

# The solver against a strap worked out by hand, and the routed slice alone
# with its straps held against the slice's own sign-off figure, from that
# run's power table; then the same with the virus run's power for comparison
flat-ir-check:
	@test -f $(POWER_DIR)/virus/instances.csv -a -f $(IR_SLICE_DEF) || { echo "no virus power: run make power-runs"; exit 1; }
	@test -n "$(IR_SLICE_SIGNOFF_POWER)" || { echo "no power table of the slice's sign-off run"; exit 1; }
	python3 scripts/flat_ir.py strap --tech-lef $(TECH_LEF)
	$(POWER_PIN) python3 scripts/flat_ir.py slice --slice-def $(IR_SLICE_DEF) --tech-lef $(TECH_LEF) \
	    --lef $(IR_LEFS) --power $(IR_SLICE_SIGNOFF_POWER) --level u_slice0 --expect-mv $(IR_SLICE_SIGNOFF_MV)
	$(POWER_PIN) python3 scripts/flat_ir.py slice --slice-def $(IR_SLICE_DEF) --tech-lef $(TECH_LEF) \
	    --lef $(IR_LEFS) --power $(POWER_DIR)/virus/instances.csv --level u_slice0 \
	    --expect-mv $(IR_SLICE_SIGNOFF_MV) --tolerance 1.0

# Faulty inputs must fail, each for its own reason: the south VDD bar cut
# under its middle tap, and the die fed from one tap a net
flat-ir-bad: ir-feeds
	@test -f $(POWER_DIR)/virus/instances.csv -a -f $(IR_TOP_DEF) || { echo "no virus power: run make power-runs"; exit 1; }
	@rm -rf $(IR_DIR)/bad
	@mkdir -p $(IR_DIR)/bad
	sed -f $(IR_BAD)/cut_south_bar.sed $(IR_TOP_DEF) >$(IR_DIR)/bad/evb_top.def
	@test $$(diff $(IR_TOP_DEF) $(IR_DIR)/bad/evb_top.def | grep -c '^<') -eq 1 \
	    || { echo "the south VDD bar was not found in $(IR_TOP_DEF)"; exit 1; }
	@if $(call ir_solve,virus,$(IR_DIR)/bad/evb_top.def,$(IR_FEEDS),$(IR_DIR)/bad/cut) >$(IR_DIR)/bad/cut.log 2>&1; then \
	    echo "cut bar: the drop passed"; exit 1; fi; \
	grep 'feed points lie on no wire of VDD, first (1479.60, 5.25)' $(IR_DIR)/bad/cut.log \
	    || { echo "cut bar: failed for another reason"; tail -n 5 $(IR_DIR)/bad/cut.log; exit 1; }
	@if $(call ir_solve,virus,$(IR_TOP_DEF),$(IR_BAD)/one_feed.toml,$(IR_DIR)/bad/one_feed) \
	    >$(IR_DIR)/bad/one_feed.log 2>&1; then echo "one feed: the drop passed"; exit 1; fi; \
	grep '^FAIL virus: the worst drop .* is above 24 mV' $(IR_DIR)/bad/one_feed.log \
	    || { echo "one feed: failed for another reason"; tail -n 5 $(IR_DIR)/bad/one_feed.log; exit 1; }
	@echo "faulty inputs fail as expected"

# The virus payload in the alternating order against the default one
flat-ir-order: power-inputs ir-feeds
	@grep -q 'virus_order' tb/evb_tb.sv || { echo "the bench has no +virus_order yet"; exit 1; }
	@$(MAKE) --no-print-directory power-run-virus power-run-virus_alternate \
	    POWER_STAGE_evb=$(POWER_STAGE_evb) POWER_PARASITICS_evb=$(POWER_PARASITICS_evb)
	@grep -q 'payload order alternate' $(POWER_DIR)/virus_alternate/bench.log \
	    || { echo "the bench did not take the alternating order"; exit 1; }
	@python3 scripts/power_runs.py table --dir $(POWER_DIR) --runs virus virus_alternate --levels $(POWER_LEVELS) \
	    --name order
	@for run in virus virus_alternate; do \
	    $(call ir_solve,$$run,$(IR_TOP_DEF),$(IR_FEEDS),$(IR_DIR)/$$run) >$(IR_DIR)/$$run.log 2>&1; \
	    grep 'worst VDD\|worst VSS\|judged' $(IR_DIR)/$$run.log; \
	done
	@python3 scripts/flat_ir.py compare $(IR_DIR)/virus/summary.json $(IR_DIR)/virus_alternate/summary.json
