# Hand-off views of both routed levels for chip integration, included by the top Makefile

VIEWS_DIR ?= build/views
VIEWS_SLICE_FROM ?= build/slice/final
VIEWS_EVB_FROM ?= build/evb/final
VIEWS_THREADS ?= 2
VIEWS_CPUS ?= 0-$(shell expr $(VIEWS_THREADS) - 1)
VIEWS_PIN = taskset -c $(VIEWS_CPUS)
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift bist
VIEWS_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Sign-off extracts the slow corner with the rules' capacitance raised by
# about 11% and the fast corner with it lowered as much. The hand-off set is
# extracted and characterized again from the routed databases, the same
# way, with the netlist written without fill cells, so that netlist and
# SPEF name the same cells (the final stage's netlist leaves out the
# antenna diodes that its SPEF names).
VIEWS_FACTOR_slow = 1.12
VIEWS_FACTOR_typ = 1
VIEWS_FACTOR_fast = 0.88

# The final stage is built first, unless the views come from a copy
VIEWS_FINAL = $(if $(filter build/slice/final,$(VIEWS_SLICE_FROM)),final-slice) \
	$(if $(filter build/evb/final,$(VIEWS_EVB_FROM)),final-evb)

# Libraries of each corner; the top reads its slices by this set's views
VIEWS_LIBS_slice_slow = $(SLICE_LIBS_slow)
VIEWS_LIBS_slice_typ = $(SLICE_LIBS_typ)
VIEWS_LIBS_slice_fast = $(SLICE_LIBS_fast)
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_LIBS_evb_$(corner) = \
	$$(filter-out %/evb_slice_$(corner).lib,$$(EVB_LIBS_$(corner))) $$(VIEWS_DIR)/slice/evb_slice_$(corner).lib))

VIEWS_DESIGN_slice = evb_slice
VIEWS_DESIGN_evb = evb_top
VIEWS_FROM_slice = $(VIEWS_SLICE_FROM)
VIEWS_FROM_evb = $(VIEWS_EVB_FROM)

# one script run: $(1) script, $(2) log; the log's tail shows on a failure
views_run = $(VIEWS_PIN) $(PNR_EXE) -exit $(1) >$(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# parasitics, netlist and timing view of one level at one corner: $(1) level, $(2) corner
define views_corner
	@echo "$(VIEWS_DESIGN_$(1)) $(2): parasitics, $(if $(filter typ,$(2)),netlist and )timing view"
	@ODB_IN=$(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).odb RULES=$(VIEWS_DIR)/work/rcx_$(2).rules FLOW_HOME=$(FLOW_HOME) \
	    SPEF_OUT=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1))_$(2).spef \
	    $(if $(filter typ,$(2)),NETLIST_OUT=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1)).v REMOVE_CELLS="$(VIEWS_FILL_CELLS)") \
	    $(call views_run,scripts/extract_corner.tcl,$(VIEWS_DIR)/work/$(1)_extract_$(2).log)
	@LIBS="$(VIEWS_LIBS_$(1)_$(2))" ODB_IN=$(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).odb \
	    SDC_IN=constraints/$(1)_views.sdc SPEF_IN=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1))_$(2).spef \
	    CORNER=$(2) LIB_OUT=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1))_$(2).lib \
	    $(call views_run,scripts/write_model.tcl,$(VIEWS_DIR)/work/$(1)_model_$(2).log)

endef

# stand-alone SDC of one level and mode, then its check: $(1) level, $(2) mode
define views_sdc
	@$(foreach step,write check,\
	    RESOLVE_STEP=$(step) RESOLVE_SDC=constraints/$(1)_$(2).sdc \
	    RESOLVE_OUT=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1))_$(2).sdc RESOLVE_FIGURES=$(VIEWS_DIR)/work/$(1)_$(2).figures \
	    RESOLVE_LIBS="$(VIEWS_LIBS_$(1)_slow)" RESOLVE_ODB=$(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).odb \
	    RESOLVE_SPEF=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN_$(1))_slow.spef RESOLVE_CORNER=slow \
	    RESOLVE_THREADS=$(VIEWS_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    $(call views_run,scripts/resolve_sdc.tcl,$(VIEWS_DIR)/work/$(1)_$(2)_$(step).log);)
	@tail -n 1 $(VIEWS_DIR)/work/$(1)_$(2)_check.log | tee $(VIEWS_DIR)/work/$(1)_$(2).check

endef

# the whole set of one level: $(1) level
define views_level
	@mkdir -p $(VIEWS_DIR)/$(1)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(1),$(corner)))
	$(foreach mode,$(VIEWS_MODES),$(call views_sdc,$(1),$(mode)))
	@python3 scripts/collect_views.py --level $(1) --design $(VIEWS_DESIGN_$(1)) \
	    --source $(VIEWS_FROM_$(1)) --views $(VIEWS_DIR)/$(1) --work $(VIEWS_DIR)/work --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
	    --factors $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_FACTOR_$(corner))) --rules $(VIEWS_RULES) \
	    $(if $(filter evb,$(1)),--blocks evb_slice_CORNER.lib)

endef

.PHONY: views views-compare views-compare-bad views-signoff-bad views-bad views-compare-routed views-compare-bad-routed views-signoff-bad-routed

# Against the routed checks that CI runs in place of the whole sign-off
views-compare-routed views-compare-bad-routed views-signoff-bad-routed: %-routed:
	$(MAKE) --no-print-directory $* VIEWS_SIGNOFF_TIMING=build/signoff_routed_evb/timing

views: $(VIEWS_FINAL)
	rm -rf $(VIEWS_DIR)/slice $(VIEWS_DIR)/evb $(VIEWS_DIR)/work
	mkdir -p $(VIEWS_DIR)/work
	date +%s >$(VIEWS_DIR)/work/start
	@$(foreach corner,$(VIEWS_CORNERS),python3 scripts/scale_rules.py $(VIEWS_RULES) \
	    --factor $(VIEWS_FACTOR_$(corner)) -o $(VIEWS_DIR)/work/rcx_$(corner).rules >/dev/null &&) true
	$(call views_level,slice)
	$(call views_level,evb)
	@echo "views: $$(( $$(date +%s) - $$(cat $(VIEWS_DIR)/work/start) )) s"

$(VIEWS_DIR)/slice/manifest.txt $(VIEWS_DIR)/evb/manifest.txt &:
	$(MAKE) --no-print-directory views

# The top's view against flat timing of both levels at its ports, a
# run for each corner and kind. The judged runs leave out the input
# drivers, as the views are written. With the budgets' sg13g2_buf_4 each
# view pin is one lumped capacitance that the driver sees without the
# wire's resistance, which moves the view by tens of ps at long input nets
# and at core_clk, so those runs are reported only. The tolerance is well
# above what the judged runs differ by at the inputs and well below a view
# written on other parasitics or with several corners loaded.
VIEWS_COMPARE_DIR ?= $(VIEWS_DIR)/compare
VIEWS_COMPARE_CORNERS = slow typ fast
VIEWS_COMPARE_MODE = func
VIEWS_TOLERANCE ?= 0.020
VIEWS_MANIFESTS = $(VIEWS_DIR)/slice/manifest.txt $(VIEWS_DIR)/evb/manifest.txt

# libraries of the flat runs at each corner
VIEWS_COMPARE_LIBS_slow = $(FLAT_LIBS_slow)
VIEWS_COMPARE_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_COMPARE_LIBS_fast = $(FLAT_LIBS_fast)

# The view is also held to the top's sign-off, port by port, in the mode
# that the runs above read. Sign-off drives every input with sg13g2_buf_4,
# so its figures are set against the runs with the budgets' drivers.
VIEWS_SIGNOFF_TIMING ?= build/signoff/evb/timing

# The flat run counts the port budgets from sign-off's reference registers;
# VIEWS_REFERENCE=own has it pick its own over all registers
VIEWS_REFERENCE ?= signoff

# Against sign-off the model may read better by what the timing
# specification allows (Timing, Hand-off views): 0.05 ns of extraction and
# timer difference that flat timing keeps against sign-off, and 0.10 ns for
# the view's lumped input and clock pins under the constraints' 4x drivers
VIEWS_SIGNOFF_TOLERANCE ?= 0.15
VIEWS_SIGNOFF_RUN ?= the layout of the current build
VIEWS_SIGNOFF_CORNER_slow = slow_1p08V_125C
VIEWS_SIGNOFF_CORNER_typ = typ_1p20V_25C
VIEWS_SIGNOFF_CORNER_fast = fast_1p32V_m40C

# the check against sign-off: $(1) folder of the runs, $(2) sign-off timing, $(3) corners, $(4) output folder
views_signoff = python3 scripts/compare_signoff.py check --runs $(1) --drivers budget --signoff $(2) \
	--mode $(VIEWS_COMPARE_MODE) $(foreach corner,$(3),--corner $(corner)=$(VIEWS_SIGNOFF_CORNER_$(corner))) \
	--tolerance $(VIEWS_SIGNOFF_TOLERANCE) --out $(4)

# one run: $(1) flat or model, $(2) corner, $(3) drivers, $(4) folder, $(5) top's view, $(6) tolerance
views_compare = COMPARE_RUN=$(1) COMPARE_CORNER=$(2) COMPARE_DRIVERS=$(3) \
	COMPARE_OUT=$(4)/$(1) COMPARE_FLAT_OUT=$(4)/flat COMPARE_TOLERANCE=$(6) \
	COMPARE_LIBS="$(if $(filter flat,$(1)),$(VIEWS_COMPARE_LIBS_$(2)),$(firstword $(VIEWS_COMPARE_LIBS_$(2))) $(5))" \
	COMPARE_SLICE_NETLIST=$(VIEWS_DIR)/slice/evb_slice.v COMPARE_TOP_NETLIST=$(VIEWS_DIR)/evb/evb_top.v \
	COMPARE_SLICE_SPEF=$(VIEWS_DIR)/slice/evb_slice_$(2).spef COMPARE_TOP_SPEF=$(VIEWS_DIR)/evb/evb_top_$(2).spef \
	COMPARE_SDC=constraints/evb_$(VIEWS_COMPARE_MODE).sdc COMPARE_THREADS=$(VIEWS_THREADS) \
	COMPARE_REFERENCE=$(if $(filter own,$(VIEWS_REFERENCE)),own,$(VIEWS_SIGNOFF_TIMING)/$(VIEWS_COMPARE_MODE)/$(VIEWS_SIGNOFF_CORNER_$(2))/sta.tsv) \
	$(VIEWS_PIN) $(PNR_EXE) -exit scripts/compare_model.tcl >$(4)/$(1).log 2>&1

views_compare_title_none = Judged, no input driver, tolerance $(VIEWS_TOLERANCE) ns
views_compare_title_budget = Reported, sg13g2_buf_4 on every input

views-compare: $(VIEWS_MANIFESTS)
	@start=$$(date +%s); failed=""; \
	rm -rf $(VIEWS_COMPARE_DIR); \
	$(foreach drivers,none budget,$(foreach corner,$(VIEWS_COMPARE_CORNERS),\
	    run=$(VIEWS_COMPARE_DIR)/$(drivers)_$(corner); mkdir -p $$run; \
	    if $(call views_compare,flat,$(corner),$(drivers),$$run); then \
	        $(call views_compare,model,$(corner),$(drivers),$$run,$(VIEWS_DIR)/evb/evb_top_$(corner).lib,$(if $(filter none,$(drivers)),$(VIEWS_TOLERANCE),none)) \
	            || failed="$$failed $(drivers)_$(corner)"; \
	    else failed="$$failed $(drivers)_$(corner)"; fi; \
	    if [ ! -f $$run/model/summary.txt ]; then tail -n 20 $$run/flat.log $$run/model.log 2>/dev/null; fi;)) \
	{ $(foreach drivers,none budget,echo "$(views_compare_title_$(drivers))"; \
	    cat $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)/$(drivers)_$(corner)/model/summary.txt); echo;) \
	} >$(VIEWS_COMPARE_DIR)/summary.txt 2>/dev/null; \
	cat $(VIEWS_COMPARE_DIR)/summary.txt; \
	$(call views_signoff,$(VIEWS_COMPARE_DIR),$(VIEWS_SIGNOFF_TIMING),$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)) \
	    || failed="$$failed signoff"; \
	python3 scripts/compare_signoff.py rst $(VIEWS_COMPARE_DIR)/signoff_ports.tsv --run "$(VIEWS_SIGNOFF_RUN)" \
	    >$(VIEWS_COMPARE_DIR)/signoff.rst 2>/dev/null || rm -f $(VIEWS_COMPARE_DIR)/signoff.rst; \
	echo "views compare: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "views compare failed:$$failed"; exit 1; fi

# The faulty cases must fail, each on the fault that it was built to show
VIEWS_BAD = tests/cases/views_bad
VIEWS_BAD_DIR ?= $(VIEWS_DIR)/bad

# a copy of the top's slow view whose tx0_data leaves up to 4 ns early
views-compare-bad: $(VIEWS_MANIFESTS)
	rm -rf $(VIEWS_BAD_DIR)/compare
	mkdir -p $(VIEWS_BAD_DIR)/compare
	sed -f $(VIEWS_BAD)/optimistic.sed $(VIEWS_DIR)/evb/evb_top_slow.lib >$(VIEWS_BAD_DIR)/compare/evb_top_slow.lib
	! cmp -s $(VIEWS_DIR)/evb/evb_top_slow.lib $(VIEWS_BAD_DIR)/compare/evb_top_slow.lib
	$(call views_compare,flat,slow,none,$(VIEWS_BAD_DIR)/compare) || { tail -n 20 $(VIEWS_BAD_DIR)/compare/flat.log; exit 1; }
	@if $(call views_compare,model,slow,none,$(VIEWS_BAD_DIR)/compare,$(VIEWS_BAD_DIR)/compare/evb_top_slow.lib,$(VIEWS_TOLERANCE)); then \
	    echo "optimistic view: comparison passed"; exit 1; fi; \
	grep '^FAULT setup at tx0_data\[[0-9]*\]: model .* more optimistic than flat' $(VIEWS_BAD_DIR)/compare/model/summary.txt | head -n 3; \
	if grep '^FAULT' $(VIEWS_BAD_DIR)/compare/model/summary.txt | grep -qv ' at tx0_data\['; then \
	    echo "optimistic view: failed for another reason"; grep '^FAULT' $(VIEWS_BAD_DIR)/compare/model/summary.txt | head; exit 1; fi; \
	grep -q '^FAULT setup at tx0_data' $(VIEWS_BAD_DIR)/compare/model/summary.txt \
	    || { echo "optimistic view: failed for another reason"; tail -n 20 $(VIEWS_BAD_DIR)/compare/model.log; exit 1; }
	@echo "faulty case fails as expected"

# A copy of sign-off's slow figures in which tx0_data misses setup by 1 ns,
# then one with a slack figure unreadable, then no report at all
VIEWS_SIGNOFF_BAD = $(VIEWS_BAD_DIR)/signoff
VIEWS_SIGNOFF_SLOW = $(VIEWS_COMPARE_MODE)/$(VIEWS_SIGNOFF_CORNER_slow)/sta.tsv

views-signoff-bad: $(VIEWS_MANIFESTS)
	rm -rf $(VIEWS_SIGNOFF_BAD)
	mkdir -p $(VIEWS_SIGNOFF_BAD)/budget_slow $(dir $(VIEWS_SIGNOFF_BAD)/late/$(VIEWS_SIGNOFF_SLOW)) \
	    $(dir $(VIEWS_SIGNOFF_BAD)/unparsed/$(VIEWS_SIGNOFF_SLOW))
	sed -f $(VIEWS_BAD)/signoff_late.sed $(VIEWS_SIGNOFF_TIMING)/$(VIEWS_SIGNOFF_SLOW) >$(VIEWS_SIGNOFF_BAD)/late/$(VIEWS_SIGNOFF_SLOW)
	! cmp -s $(VIEWS_SIGNOFF_TIMING)/$(VIEWS_SIGNOFF_SLOW) $(VIEWS_SIGNOFF_BAD)/late/$(VIEWS_SIGNOFF_SLOW)
	sed -f $(VIEWS_BAD)/signoff_unparsed.sed $(VIEWS_SIGNOFF_TIMING)/$(VIEWS_SIGNOFF_SLOW) >$(VIEWS_SIGNOFF_BAD)/unparsed/$(VIEWS_SIGNOFF_SLOW)
	! cmp -s $(VIEWS_SIGNOFF_TIMING)/$(VIEWS_SIGNOFF_SLOW) $(VIEWS_SIGNOFF_BAD)/unparsed/$(VIEWS_SIGNOFF_SLOW)
	$(call views_compare,flat,slow,budget,$(VIEWS_SIGNOFF_BAD)/budget_slow) || { tail -n 20 $(VIEWS_SIGNOFF_BAD)/budget_slow/flat.log; exit 1; }
	$(call views_compare,model,slow,budget,$(VIEWS_SIGNOFF_BAD)/budget_slow,$(VIEWS_DIR)/evb/evb_top_slow.lib,none) \
	    || { tail -n 20 $(VIEWS_SIGNOFF_BAD)/budget_slow/model.log; exit 1; }

# Only the faults that the copy adds count, since the real figures may fail elsewhere
	@$(call views_signoff,$(VIEWS_SIGNOFF_BAD),$(VIEWS_SIGNOFF_TIMING),slow,$(VIEWS_SIGNOFF_BAD)/real) >/dev/null; \
	if $(call views_signoff,$(VIEWS_SIGNOFF_BAD),$(VIEWS_SIGNOFF_BAD)/late,slow,$(VIEWS_SIGNOFF_BAD)/late) >/dev/null; then \
	    echo "late sign-off figures: comparison passed"; exit 1; fi; \
	grep '^FAULT' $(VIEWS_SIGNOFF_BAD)/real/signoff.txt | sort >$(VIEWS_SIGNOFF_BAD)/real.faults; \
	grep '^FAULT' $(VIEWS_SIGNOFF_BAD)/late/signoff.txt | sort >$(VIEWS_SIGNOFF_BAD)/late.faults; \
	comm -13 $(VIEWS_SIGNOFF_BAD)/real.faults $(VIEWS_SIGNOFF_BAD)/late.faults >$(VIEWS_SIGNOFF_BAD)/added.faults; \
	grep '^FAULT setup slow at tx0_data\[[0-9]*\]: model .* better than sign-off -1\.000$$' $(VIEWS_SIGNOFF_BAD)/added.faults | head -n 3; \
	if grep -q ' at tx0_data\[' $(VIEWS_SIGNOFF_BAD)/real.faults || ! grep -q ' at tx0_data\[' $(VIEWS_SIGNOFF_BAD)/added.faults \
	    || grep -v '^FAULT setup slow at tx0_data\[[0-9]*\]: model .* better than sign-off -1\.000$$' $(VIEWS_SIGNOFF_BAD)/added.faults; then \
	    echo "late sign-off figures: failed for another reason"; exit 1; fi
	@if $(call views_signoff,$(VIEWS_SIGNOFF_BAD),$(VIEWS_SIGNOFF_BAD)/unparsed,slow,$(VIEWS_SIGNOFF_BAD)/unparsed) >/dev/null; then \
	    echo "unreadable sign-off figure: comparison passed"; exit 1; fi; \
	grep '^FAULT .*sta.tsv:[0-9]*: slack line not understood: .*n/a.*trg_bcid\[8\]' $(VIEWS_SIGNOFF_BAD)/unparsed/signoff.txt \
	    || { echo "unreadable sign-off figure: failed for another reason"; exit 1; }
	@if $(call views_signoff,$(VIEWS_SIGNOFF_BAD),$(VIEWS_SIGNOFF_BAD)/none,slow,$(VIEWS_SIGNOFF_BAD)/none) >/dev/null; then \
	    echo "no sign-off report: comparison passed"; exit 1; fi; \
	grep '^FAULT sign-off report .*/none/.*sta.tsv is missing' $(VIEWS_SIGNOFF_BAD)/none/signoff.txt \
	    || { echo "no sign-off report: failed for another reason"; exit 1; }
	@echo "faulty cases fail as expected"

# collection of one level from faulty inputs: $(1) level, $(2) case folder
views_collect_bad = python3 scripts/collect_views.py --level $(1) --design $(VIEWS_DESIGN_$(1)) \
	--source $(2)/from --views $(2)/views --work $(VIEWS_DIR)/work --corners $(VIEWS_CORNERS) \
	--modes $(VIEWS_MODES) --factors $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_FACTOR_$(corner))) \
	--rules $(VIEWS_RULES) >$(2).log 2>&1

# inputs of one level's faulty case, the views as hard links: $(1) level, $(2) case folder
define views_bad_inputs
	rm -rf $(2) $(2).log
	mkdir -p $(2)/from
	ln -s $(abspath $(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).odb) $(abspath $(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).lef) \
	    $(abspath $(VIEWS_FROM_$(1))/$(VIEWS_DESIGN_$(1)).gds) $(2)/from/
	cp -rl $(VIEWS_DIR)/$(1) $(2)/views
	rm $(2)/views/$(VIEWS_DESIGN_$(1)).gds $(2)/views/$(VIEWS_DESIGN_$(1)).lef $(2)/views/manifest.txt
endef

# The slice without its abstract, the top with the slice's cell emptied in
# its GDS, and the top's functional SDC with the west budget changed
views-bad: $(VIEWS_MANIFESTS)
	$(call views_bad_inputs,slice,$(VIEWS_BAD_DIR)/missing)
	rm $(VIEWS_BAD_DIR)/missing/from/evb_slice.lef
	@if $(call views_collect_bad,slice,$(VIEWS_BAD_DIR)/missing); then echo "missing abstract: views passed"; exit 1; fi; \
	grep 'FAULT slice: evb_slice.lef is missing' $(VIEWS_BAD_DIR)/missing.log \
	    || { echo "missing abstract: failed for another reason"; cat $(VIEWS_BAD_DIR)/missing.log; exit 1; }
	$(call views_bad_inputs,evb,$(VIEWS_BAD_DIR)/unmerged)
	rm $(VIEWS_BAD_DIR)/unmerged/from/evb_top.gds
	python3 $(VIEWS_BAD)/empty_cell.py $(VIEWS_DIR)/evb/evb_top.gds evb_slice $(VIEWS_BAD_DIR)/unmerged/from/evb_top.gds
	@if $(call views_collect_bad,evb,$(VIEWS_BAD_DIR)/unmerged); then echo "unmerged GDS: views passed"; exit 1; fi; \
	grep 'FAULT evb: evb_top.gds: evb_slice holds no geometry' $(VIEWS_BAD_DIR)/unmerged.log \
	    || { echo "unmerged GDS: failed for another reason"; cat $(VIEWS_BAD_DIR)/unmerged.log; exit 1; }
	rm -rf $(VIEWS_BAD_DIR)/sdc
	mkdir -p $(VIEWS_BAD_DIR)/sdc
	sed -f $(VIEWS_BAD)/west_budget.sed $(VIEWS_DIR)/evb/evb_top_func.sdc >$(VIEWS_BAD_DIR)/sdc/evb_top_func.sdc
	! cmp -s $(VIEWS_DIR)/evb/evb_top_func.sdc $(VIEWS_BAD_DIR)/sdc/evb_top_func.sdc
	@if RESOLVE_STEP=check RESOLVE_SDC=constraints/evb_func.sdc RESOLVE_OUT=$(VIEWS_BAD_DIR)/sdc/evb_top_func.sdc \
	    RESOLVE_FIGURES=$(VIEWS_DIR)/work/evb_func.figures RESOLVE_LIBS="$(VIEWS_LIBS_evb_slow)" \
	    RESOLVE_ODB=$(VIEWS_EVB_FROM)/evb_top.odb RESOLVE_SPEF=$(VIEWS_DIR)/evb/evb_top_slow.spef RESOLVE_CORNER=slow \
	    RESOLVE_THREADS=$(VIEWS_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    $(VIEWS_PIN) $(PNR_EXE) -exit scripts/resolve_sdc.tcl >$(VIEWS_BAD_DIR)/sdc.log 2>&1; then \
	    echo "changed budget: SDC check passed"; exit 1; fi; \
	grep 'figures differ between evb_func.sdc and its copy, first source: rx0_data' $(VIEWS_BAD_DIR)/sdc.log \
	    || { echo "changed budget: failed for another reason"; tail -n 20 $(VIEWS_BAD_DIR)/sdc.log; exit 1; }
	@echo "faulty cases fail as expected"
