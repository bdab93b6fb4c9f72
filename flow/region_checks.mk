# Clock checks of the slice with its tree by region, included by the top Makefile

REGION_CHECK_SLICE ?= build/region/slice/final
REGION_CHECK_RELEASE ?= build/slice/final
REGION_CHECK_OUT ?= build/region/checks
REGION_CHECK_THREADS ?= 2
REGION_CHECK_CPUS ?= 0-$(shell expr $(REGION_CHECK_THREADS) - 1)
REGION_CHECK_PIN = taskset -c $(REGION_CHECK_CPUS)

.PHONY: clock-strips clock-strips-bad slice-clock slice-clock-bad

# Clock wires against the SRAM strips. An SRAM's clock pins lie on its
# edge, so a wire may reach 2 um into a macro box; the staircase from a
# driver to each of its loads is searched on a 2 um grid.
STRIPS_TOLERANCE = 2.0
STRIPS_GRID = 2.0

# one run: $(1) slice folder, $(2) log
clock_strips = STRIPS_DEF=$(1)/evb_slice.def STRIPS_LEFS="$(SLICE_LEFS)" STRIPS_LIBS="$(SLICE_LIBS_slow)" \
	STRIPS_CLOCK=core_clk STRIPS_TOLERANCE=$(STRIPS_TOLERANCE) STRIPS_GRID=$(STRIPS_GRID) \
	$(REGION_CHECK_PIN) $(PNR_EXE) -exit scripts/clock_strips.tcl >$(2) 2>&1

clock-strips:
	@mkdir -p $(REGION_CHECK_OUT)
	@start=$$(date +%s); status=0; \
	$(call clock_strips,$(REGION_CHECK_SLICE),$(REGION_CHECK_OUT)/clock_strips.log) || status=1; \
	grep -v '^\[INFO\|generated-by' $(REGION_CHECK_OUT)/clock_strips.log; \
	echo "clock strips: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Release 1.1's tree was built on wires drawn straight over the strips, and
# some of its nets run round a strip, so the check must fail on them
clock-strips-bad:
	@mkdir -p $(REGION_CHECK_OUT)
	@if $(call clock_strips,$(REGION_CHECK_RELEASE),$(REGION_CHECK_OUT)/clock_strips_bad.log); then \
	    echo "release 1.1's slice: clock strips passed"; exit 1; fi; \
	log=$(REGION_CHECK_OUT)/clock_strips_bad.log; \
	grep '^clock nets with\|^FAULT\|^FAIL\|^Error' $$log; \
	if grep -q '^FAULT\|^Error' $$log || ! grep -q '^clock nets with a load cut off by a macro: [1-9]' $$log; then \
	    echo "release 1.1's slice: clock strips failed for another reason"; exit 1; fi
	@echo "faulty case fails as expected"

# Clock figures of the slice, one timer run a corner. Limits: the slice's
# first share of the skew (0.30 ns) and its insertion delay (2.2 ns) as the
# timing specification gives them (Clock insertion delay and skew), edges
# of 0.15 ns at the slow corner as the tree builder is asked for, and the
# sign-off margins (Repair margins).
SLICE_CLOCK_CORNERS = slow typ fast
SLICE_CLOCK_MAX_SPREAD_slow = 0.30
SLICE_CLOCK_MAX_SLEW_slow = 0.15
SLICE_CLOCK_MAX_INSERTION = 2.2
SLICE_CLOCK_SETUP_MARGIN_slow = 0.10
SLICE_CLOCK_HOLD_MARGIN_fast = 0.05

# The top's clock ECO was tuned to release 1.1's mean register arrival, so
# the new tree must keep it within 0.05 ns. These are release 1.1's, read by
# make slice-clock-bad on its slice and each corner's own extraction.
SLICE_CLOCK_MEAN_TOLERANCE = 0.05
REF_slow ?= 1.441
REF_typ ?= 0.918
REF_fast ?= 0.618

# one run: $(1) slice folder, $(2) corner, $(3) output folder
slice_clock_run = SLICE_CLOCK_CORNER=$(2) SLICE_CLOCK_OUT=$(3)/$(2) SLICE_CLOCK_THREADS=$(REGION_CHECK_THREADS) \
	SLICE_CLOCK_LIBS="$(SLICE_LIBS_$(2))" SLICE_CLOCK_LEFS="$(SLICE_LEFS)" \
	SLICE_CLOCK_DEF=$(1)/evb_slice.def SLICE_CLOCK_SPEF=$(1)/evb_slice_$(2).spef \
	SLICE_CLOCK_VIEWS_SDC=constraints/slice_views.sdc SLICE_CLOCK_FUNC_SDC=constraints/slice_func.sdc \
	SLICE_CLOCK_MAX_SPREAD=$(SLICE_CLOCK_MAX_SPREAD_$(2)) SLICE_CLOCK_MAX_SLEW=$(SLICE_CLOCK_MAX_SLEW_$(2)) \
	SLICE_CLOCK_MAX_INSERTION=$(SLICE_CLOCK_MAX_INSERTION) \
	SLICE_CLOCK_REFERENCE=$(REF_$(2)) SLICE_CLOCK_MEAN_TOLERANCE=$(SLICE_CLOCK_MEAN_TOLERANCE) \
	SLICE_CLOCK_SETUP_MARGIN=$(SLICE_CLOCK_SETUP_MARGIN_$(2)) SLICE_CLOCK_HOLD_MARGIN=$(SLICE_CLOCK_HOLD_MARGIN_$(2)) \
	$(REGION_CHECK_PIN) $(PNR_EXE) -exit scripts/slice_clock.tcl >$(3)/$(2).log 2>&1

# every corner of one slice: $(1) slice folder, $(2) output folder; sets failed
define slice_clock_corners
	rm -rf $(2); mkdir -p $(2); \
	$(foreach corner,$(SLICE_CLOCK_CORNERS),\
	    $(call slice_clock_run,$(1),$(corner),$(2)) && [ -f $(2)/$(corner)/summary.txt ] \
	        || failed="$$failed $(corner)"; \
	    if [ -f $(2)/$(corner)/summary.txt ]; then grep -v '^\[INFO\|generated-by' $(2)/$(corner).log; \
	    else tail -n 20 $(2)/$(corner).log; fi;) \
	for corner in $(SLICE_CLOCK_CORNERS); do \
	    awk -v corner=$$corner '$$1 == "mean" { print "mean register arrival, REF_" corner " = " $$2 }' $(2)/$$corner/summary.txt 2>/dev/null; \
	done;
endef

# A miss that stands in signoff/pending (key slice-clock:FIGURE)
# is open, not failed; a corner with a fault, a miss without a row, or a
# row whose figure passes fails the target
SLICE_CLOCK_PENDING := slice-clock

slice-clock:
	@start=$$(date +%s); failed=""; \
	$(call slice_clock_corners,$(REGION_CHECK_SLICE),$(REGION_CHECK_OUT)/slice_clock) \
	echo "slice clock: $$(( $$(date +%s) - start )) s"; \
	open=""; \
	for corner in $$failed; do \
	    summary=$(REGION_CHECK_OUT)/slice_clock/$$corner/summary.txt; \
	    misses=$$(awk '$$NF == "MISS" { print $$1 }' $$summary 2>/dev/null); \
	    if [ ! -f $$summary ] || grep -q '^FAULT' $$summary || [ -z "$$misses" ]; then continue; fi; \
	    listed=1; \
	    for figure in $$misses; do \
	        grep -q "^$(SLICE_CLOCK_PENDING):$$figure[[:space:]]" signoff/pending || listed=0; \
	    done; \
	    if [ $$listed = 1 ]; then open="$$open $$corner"; echo "slice clock $$corner: open, listed in signoff/pending:" $$misses; fi; \
	done; \
	for row in $$(awk -v key=$(SLICE_CLOCK_PENDING): 'index($$1, key) == 1 { print substr($$1, length(key) + 1) }' signoff/pending); do \
	    if ! cat $(foreach corner,$(SLICE_CLOCK_CORNERS),$(REGION_CHECK_OUT)/slice_clock/$(corner)/summary.txt) 2>/dev/null \
	        | awk -v figure=$$row '$$1 == figure && $$NF == "MISS" { found = 1 } END { exit !found }'; then \
	        echo "signoff/pending lists $(SLICE_CLOCK_PENDING):$$row, which no corner misses: remove the row"; \
	        failed="$$failed pending"; fi; \
	done; \
	for corner in $$open; do failed=$$(echo " $$failed " | sed "s/ $$corner / /"); done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "slice clock failed: $$failed"; exit 1; fi

# Release 1.1's slice spreads by about 0.53 ns at the slow corner, so the
# check must fail on that spread, and its other corners must run
slice-clock-bad:
	@failed=""; \
	$(call slice_clock_corners,$(REGION_CHECK_RELEASE),$(REGION_CHECK_OUT)/slice_clock_bad) \
	summaries="$(foreach corner,$(SLICE_CLOCK_CORNERS),$(REGION_CHECK_OUT)/slice_clock_bad/$(corner)/summary.txt)"; \
	if [[ " $$failed " != *" slow "* ]]; then echo "release 1.1's slice: slice clock passed at the slow corner"; exit 1; fi; \
	if ! ls $$summaries >/dev/null || grep -q '^FAULT' $$summaries \
	    || ! grep -q '^spread .* MISS$$' $(REGION_CHECK_OUT)/slice_clock_bad/slow/summary.txt; then \
	    echo "release 1.1's slice: slice clock failed for another reason"; exit 1; fi
	@echo "faulty case fails as expected"
