# Europa-EVB event builder: synthesis, layout and checks for both levels

SHELL := /bin/bash
.DEFAULT_GOAL := synth

# Threads for synthesis, layout and sign-off; CI sets its own
THREADS ?= 4

LEVELS := slice evb
TOP_slice := evb_slice
TOP_evb := evb_top

# The slice is hardened once, so the top builds it as a black box
BLACKBOXES_slice :=
BLACKBOXES_evb := evb_slice

# RTL of each level, as its design description lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FILES_slice := $(call design_files,slice)
FILES_evb := $(call design_files,evb)

# IHP SG13G2, slow corner (1.08 V, 125 C)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

include tools/tools.mk

# Synthesis
SYNTH_NETLIST_slice := build/slice/synth/evb_slice.v
SYNTH_NETLIST_evb := build/evb/synth/evb_top.v

.PHONY: synth synth-slice synth-evb
synth: synth-slice synth-evb
synth-slice: $(SYNTH_NETLIST_slice)
synth-evb: $(SYNTH_NETLIST_evb)

$(SYNTH_NETLIST_slice): $(FILES_slice) $(wildcard constraints/slice_*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,slice)

$(SYNTH_NETLIST_evb): $(FILES_evb) $(wildcard constraints/evb_*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,evb)

# Layout stages of each level
include $(sort $(wildcard flow/*.mk))

# The layout stages come from flow/*.mk: place-LEVEL leaves the placed DEF
# below, final-LEVEL the routed DEF and GDS that signoff/LEVEL.toml names,
# and check-floorplan holds the placed designs to the floorplan targets.
PLACED_DEF_slice ?= build/slice/place/evb_slice.def
PLACED_DEF_evb ?= build/evb/place/evb_top.def

# Sign-off: the design description and the testbench of one level; at the
# top, where the bench covers all the RTL, coverage and mutants too
BENCH_CHECKS_slice := lock,design,bench
BENCH_CHECKS_evb := lock,design,bench,coverage,mutants
BENCH_CHECKS_eco := lock,design,bench

.PHONY: bench-slice bench-evb
bench-slice bench-evb: bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS_$*) --out build/signoff_bench_$*

# Sign-off: constraints and taps of one level on its placed design
.PHONY: early-slice early-evb
early-slice early-evb: early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(PLACED_DEF_$*) --out build/signoff_early_$*

# Sign-off on each routed level: unconstrained endpoints, constraints that
# match nothing, macros, supplies, unrouted nets, router markers and slack
ROUTED_CHECKS := constrained,sdc,macros,grid,routing,slack

.PHONY: routed-slice routed-evb
routed-slice: final-slice
routed-evb: final-evb
routed-slice routed-evb: routed-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(ROUTED_CHECKS) --out build/signoff_routed_$*

# Continuous integration: every step runs, and any failure fails the whole.
# CI checks the delivered design, release 1.7, which is release 1.6 with
# antenna diodes at the top. Its bench steps run beside
# the layout steps, on cores that the layout leaves free: sign-off's lock,
# design and bench checks of both levels with coverage and mutants at the
# top, the new bench's faulty case and the mixed-length run's. The layout
# steps build what release 1.6 stands on (release 1.1's slice and top,
# release 1.2's top, release 1.4's spares and release 1.5's top), then the
# new slice through detailed routing with the floorplan check and sign-off's
# early, routed and frozen checks, release 1.5's top over it with the same
# checks, and the equivalence of both levels' last netlists with the RTL;
# then release 1.7's top with its routed and frozen checks, the strict
# antenna deck on it and on release 1.6's top, which must fail, and its
# equivalence. The checks of earlier releases' own ECOs stay in make signoff.
CI_BENCH_STEPS := bench-rate bench-rate-slice bench-rate-bad rate-mixed-bad
CI_LAYOUT_STEPS := place-slice final-slice place-evb final-evb eco-evb spares metal-evb rate-slice early-rate-slice \
	check-floorplan-rate routed-rate-slice rate-evb early-rate routed-rate equiv-rate \
	antenna-evb routed-antenna antenna-strict-both equiv-antenna
CI_BENCH_CPUS ?= 8-14

# one lane of steps: $(1) steps, $(2) file for the failed steps, $(3) make
# arguments
define ci_lane
	failed=""; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $(3) $$step || failed="$$failed $$step"; \
	    echo "=== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$failed" >$(2)
endef

# The patched copies are made once, before the lanes start, and the bench
# lane takes them as they are, so that the lanes never make them at once
CI_BENCH_KEEP := -o eco-src -o metal-src -o rate-src

.PHONY: ci
ci: rate-src
	@mkdir -p build/ci
	@rm -f build/ci/*.failed
	@( taskset -c $(CI_BENCH_CPUS) bash -c '$(call ci_lane,$(CI_BENCH_STEPS),build/ci/bench.failed,$(CI_BENCH_KEEP))' \
	    >build/ci/bench.log 2>&1 ) & bench=$$!; \
	$(call ci_lane,$(CI_LAYOUT_STEPS),build/ci/layout.failed); \
	wait $$bench; \
	echo "=== bench steps, run beside the layout steps"; cat build/ci/bench.log; \
	failed="$$(cat build/ci/bench.failed build/ci/layout.failed 2>/dev/null | tr '\n' ' ')"; \
	test -f build/ci/bench.failed -a -f build/ci/layout.failed || failed="$$failed a lane that did not finish"; \
	if [ -n "$$(echo $$failed)" ]; then echo "CI failed: $$failed"; exit 1; fi; \
	echo "CI passed"

# Release 1.2 on release 1.1: the patched design's bench in sign-off, and
# the ECO's layout through the routed checks and its frozen table
.PHONY: bench-eco routed-eco eco-checks-routed
bench-eco: eco-src
	signoff run signoff/evb_eco.toml -j $(THREADS) --only $(BENCH_CHECKS_eco) --out build/signoff_bench_eco

routed-eco: eco-evb
	signoff run signoff/evb_eco.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_eco

# The ECO's equivalence and memory BIST in the patched copy, on the routed
# checks' sign-off folder
ECO_CHECKS_ROUTED := eco-root eco-equiv eco-bist

eco-checks-routed:
	@failed=""; \
	for step in $(ECO_CHECKS_ROUTED); do \
	    $(MAKE) --no-print-directory $$step ECO_SIGNOFF_DIR=$(CURDIR)/build/signoff_routed_eco || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks-routed failed:$$failed"; exit 1; fi

# Release 1.3 on release 1.2: the slice with its tree by region through
# the routed checks and its frozen table, and release 1.2's top on it
.PHONY: routed-region routed-region-top
routed-region: views-region
	signoff run signoff/slice_region.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_region

routed-region-top: region-top eco-src
	signoff run signoff/evb_region.toml -j $(THREADS) --only $(ROUTED_CHECKS) --out build/signoff_routed_region_top

# Release 1.5 on release 1.4: the new top through the routed checks and
# its frozen table
.PHONY: routed-metal
routed-metal: metal-evb metal-src synth-metal
	signoff run signoff/evb_metal.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_metal

# Release 1.4 on release 1.2: both levels with their spare clusters through
# the routed checks and their frozen tables
.PHONY: routed-spare routed-spare-top
routed-spare: spare-slice
	signoff run signoff/slice_spare.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_spare

routed-spare-top: spare-evb eco-src
	signoff run signoff/evb_spare.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_spare_top

# The slice's own clock checks and the power groups, each with its faulty case
REGION_CHECKS := clock-strips clock-strips-bad slice-clock slice-clock-bad slice-power-groups slice-power-groups-bad

.PHONY: region-checks
region-checks: views-region
	@failed=""; \
	for step in $(REGION_CHECKS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "region-checks failed:$$failed"; exit 1; fi

# Release 1.6: the new slice and release 1.5's top over it, through
# sign-off's routed checks and their frozen tables, the early checks on
# each level's placed design, the floorplan check on the new slice and the
# equivalence of both levels' last netlists in the copy of release 1.6,
# read on the routed checks' sign-off folders
.PHONY: bench-rate-slice routed-rate-slice routed-rate early-rate-slice early-rate check-floorplan-rate equiv-rate
bench-rate-slice: rate-src
	signoff run signoff/slice_rate.toml -j $(THREADS) --only $(BENCH_CHECKS_slice) --out build/signoff_bench_rate_slice

routed-rate-slice: rate-slice
	signoff run signoff/slice_rate.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_rate_slice

routed-rate: rate-evb synth-metal
	signoff run signoff/evb_rate.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_rate

early-rate-slice: rate-slice
	signoff run signoff/slice_rate.toml -j $(THREADS) --early $(RATE_TREE)/build/slice/place/evb_slice.def \
	    --out build/signoff_early_rate_slice

early-rate: rate-slice synth-metal
	signoff run signoff/evb_rate.toml -j $(THREADS) --early $(PLACED_DEF_evb) --out build/signoff_early_rate

check-floorplan-rate: rate-slice
	+$(RATE_TREE_MAKE) check-floorplan-slice
	+$(MAKE) --no-print-directory check-floorplan-plan check-floorplan-evb check-floorplan-bad check-floorplan-old-outline

RATE_ROUTED_FOLDERS := RATE_ROOT_SLICE_SIGNOFF=build/signoff_routed_rate_slice \
	RATE_ROOT_SIGNOFF=build/signoff_routed_rate

equiv-rate: synth-metal
	+$(MAKE) --no-print-directory rate-root $(RATE_ROUTED_FOLDERS)
	+$(MAKE) --no-print-directory rate-steps $(RATE_ROUTED_FOLDERS) "RATE_STEPS=equiv-slice equiv-evb"

# Release 1.7: release 1.6's top with antenna diodes, through sign-off's
# routed checks and its frozen table, the strict antenna deck on it and on
# release 1.6's top, which must fail, and the equivalence of its netlist
# with the RTL in a copy of release 1.6 that reads the new top
.PHONY: routed-antenna antenna-strict-both equiv-antenna
routed-antenna: antenna-evb synth-metal
	signoff run signoff/evb_antenna.toml -j $(THREADS) --only $(ROUTED_CHECKS),frozen --out build/signoff_routed_antenna

antenna-strict-both:
	+$(MAKE) --no-print-directory -j 2 antenna-strict antenna-strict-bad ANT_STRICT_THREADS=4

ANT_ROOT_FOLDERS := RATE_ROOT_EVB=build/antenna/evb RATE_ROOT_SLICE_SIGNOFF=build/signoff_routed_rate_slice \
	RATE_ROOT_SIGNOFF=build/signoff_routed_antenna RATE_ROOT=build/antenna/root \
	'RATE_ROOT_RUN=release 1.7: release 1.6 with antenna diodes beside the gates that the slices drive and at the hub SRAM'

equiv-antenna: synth-metal
	+$(MAKE) --no-print-directory rate-root $(ANT_ROOT_FOLDERS)
	+$(MAKE) --no-print-directory rate-steps $(ANT_ROOT_FOLDERS) "RATE_STEPS=equiv-evb"

# The project's scripts of release 1.6 (make rate-scripts) on release 1.7's
# top, read on both levels' sign-off folders
ANT_SIGNED_FOLDERS := RATE_ROOT_EVB=build/antenna/evb RATE_ROOT_SLICE_SIGNOFF=build/signoff/slice_rate \
	RATE_ROOT_SIGNOFF=build/signoff/evb_antenna RATE_ROOT=build/antenna/root_signed \
	'RATE_ROOT_RUN=release 1.7: release 1.6 with antenna diodes beside the gates that the slices drive and at the hub SRAM'

.PHONY: antenna-scripts signoff-antenna
antenna-scripts: synth-metal
	+$(MAKE) --no-print-directory rate-scripts $(ANT_SIGNED_FOLDERS)

signoff-antenna: antenna-evb synth-metal
	signoff run signoff/evb_antenna.toml -j $(THREADS) $(SIGNOFF_RECORD)

# Full sign-off of release 1.6 from a clean build: releases 1.1, 1.2, 1.4
# and 1.5 made again and compared byte for byte with their signed-off
# layouts, the checks of release 1.4's spares and of release 1.5's metal
# fix with their faulty cases, then release 1.6: the new bench's faulty
# case, the new slice and release 1.5's top over it, the floorplan check,
# each level's early checks and its sign-off with its own configuration,
# and the project's own scripts on the new layouts; then release 1.7: the
# antenna diodes on release 1.6's top, the strict antenna deck on it and on
# release 1.6's top, its sign-off and the project's scripts on it. Every
# step runs, and any failure fails the whole. Releases 1.3 to 1.5 keep their own sign-off
# targets (signoff-region, signoff-spare-top, signoff-metal and the rest).
SIGNOFF_STEPS := final-slice final-evb eco-evb spares metal-evb release-layouts release-layouts-bad \
	spare-check spare-check-bad spare-check-region-bad metal-plan-check bench-metal-bad \
	metal-gds-compare metal-gds-compare-bad metal-spare-check metal-spare-check-table metal-spare-check-bad \
	metal-paths-bad bench-rate-bad rate-mixed-bad rate-slice rate-evb check-floorplan-rate early-rate-slice early-rate \
	signoff-rate-slice signoff-rate rate-scripts antenna-evb antenna-strict-both signoff-antenna antenna-scripts

.PHONY: signoff signoff-slice signoff-evb signoff-eco signoff-region signoff-region-top signoff-spare signoff-spare-top \
	signoff-metal signoff-rate-slice signoff-rate
signoff-slice signoff-evb: signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

signoff-eco: eco-src
	signoff run signoff/evb_eco.toml -j $(THREADS)

signoff-region: views-region
	signoff run signoff/slice_region.toml -j $(THREADS)

signoff-region-top: region-top eco-src
	signoff run signoff/evb_region.toml -j $(THREADS)

signoff-spare: spare-slice
	signoff run signoff/slice_spare.toml -j $(THREADS)

signoff-spare-top: spare-evb eco-src
	signoff run signoff/evb_spare.toml -j $(THREADS)

signoff-metal: metal-evb metal-src synth-metal
	signoff run signoff/evb_metal.toml -j $(THREADS)

# SIGNOFF_RECORD=--record renews release 1.6's rows of runs/signoff.csv
SIGNOFF_RECORD ?=

signoff-rate-slice: rate-slice
	signoff run signoff/slice_rate.toml -j $(THREADS) $(SIGNOFF_RECORD)

signoff-rate: rate-evb synth-metal
	signoff run signoff/evb_rate.toml -j $(THREADS) $(SIGNOFF_RECORD)

# The routed DEF files of releases 1.1, 1.2, 1.4 and 1.5, made again,
# against those that were signed off
.PHONY: release-layouts release-layouts-bad release-layouts-record
release-layouts:
	grep -v '^#' runs/layouts.sha256 | sha256sum -c -

# A list with one hash changed must fail on that file alone
release-layouts-bad:
	@mkdir -p build/checks
	@grep -v '^#' runs/layouts.sha256 | sed '1s/^./0/;1s/^00/10/' >build/checks/layouts_bad.sha256
	@if sha256sum -c build/checks/layouts_bad.sha256 >build/checks/layouts_bad.log 2>&1; then \
	    echo "a changed hash passed"; exit 1; fi
	@grep -q ': FAILED$$' build/checks/layouts_bad.log \
	    && test "$$(grep -c ': OK$$' build/checks/layouts_bad.log)" -eq $$(( $$(grep -vc '^#' runs/layouts.sha256) - 1 )) \
	    || { cat build/checks/layouts_bad.log; exit 1; }
	@grep ': FAILED$$' build/checks/layouts_bad.log
	@echo "changed hash refused as expected"

release-layouts-record:
	{ sed -n '1,2p' runs/layouts.sha256; grep -v '^#' runs/layouts.sha256 | cut -d' ' -f3 | xargs sha256sum; } \
	    >runs/layouts.sha256.new
	mv runs/layouts.sha256.new runs/layouts.sha256

signoff:
	rm -rf build/slice build/evb build/eco build/region build/spare build/metal build/rate build/antenna build/signoff build/views \
	    build/bist build/ecc build/correlate
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

.PHONY: clean
clean:
	rm -rf build/slice build/evb build/eco build/region build/spare build/metal build/rate build/signoff build/signoff_* \
	    build/views build/bist build/ecc build/correlate

# Release 1.3's copy on the routed checks' sign-off folders, with the steps
# that CI runs there
REGION_CHECKS_ROUTED := equiv-slice scan-shift-slice bist clock-latency clock-latency-bad
REGION_ROUTED_FOLDERS := REGION_ROOT_SLICE_SIGNOFF=build/signoff_routed_region \
	REGION_ROOT_SIGNOFF=build/signoff_routed_region_top

.PHONY: region-checks-routed
region-checks-routed:
	+$(MAKE) --no-print-directory region-root $(REGION_ROUTED_FOLDERS)
	+$(MAKE) --no-print-directory region-steps $(REGION_ROUTED_FOLDERS) "REGION_STEPS=$(REGION_CHECKS_ROUTED)"

# Release 1.4's copy on the routed checks' sign-off folders, with the steps
# that CI runs there
SPARE_CHECKS_ROUTED := equiv-slice scan-shift-slice bist clock-latency clock-latency-bad
SPARE_ROUTED_FOLDERS := SPARE_ROOT_SLICE_SIGNOFF=build/signoff_routed_spare \
	SPARE_ROOT_SIGNOFF=build/signoff_routed_spare_top

.PHONY: spare-checks-routed
spare-checks-routed:
	+$(MAKE) --no-print-directory spare-root $(SPARE_ROUTED_FOLDERS)
	+$(MAKE) --no-print-directory spare-steps $(SPARE_ROUTED_FOLDERS) "SPARE_STEPS=$(SPARE_CHECKS_ROUTED)"
