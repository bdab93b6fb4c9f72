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
# The released steps run only as far as release 1.5 needs them: both
# patched designs' benches and the new bench's faulty case, release 1.1's
# slice and top to GDS, release 1.2's top on them with its patch's faulty
# case, release 1.4's spares on both levels with the spare check and its
# faulty cases, then release 1.5's edit table made again, its ECO on
# release 1.4's top to its views, sign-off's routed and frozen checks of the
# new top, the GDS comparison, the spare check with the table and the
# clamp's path class, each with its faulty cases. Sign-off of release 1.4
# and releases 1.3's and 1.4's own script runs stay in make.
CI_STEPS := bench-eco bench-metal bench-metal-bad place-slice final-slice place-evb final-evb eco-evb eco-patch-bad \
            spares spare-check spare-check-bad spare-check-region-bad \
            metal-plan-check metal-evb routed-metal metal-gds-compare metal-gds-compare-bad \
            metal-spare-check metal-spare-check-table metal-spare-check-bad metal-paths-bad

.PHONY: ci
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	    echo "=== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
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

# Full sign-off of release 1.5 from a clean build: releases 1.1, 1.2 and
# 1.4 made again and compared byte for byte with their signed-off layouts,
# the spare check of release 1.4 with its faulty cases, release 1.4's slice
# signed off, then release 1.5: its edit table made again, the bench of the
# patched design and its faulty case, the ECO on release 1.4's top, the GDS
# comparison, the spare check with the table and the clamp's paths, each
# with its faulty cases, the new top signed off with its own configuration,
# and the project's own scripts on it. Every step runs, and any failure
# fails the whole. Releases 1.3 and 1.4 keep their targets (signoff-region,
# signoff-spare-top, spare-scripts and the rest).
SIGNOFF_STEPS := final-slice final-evb eco-evb spares release-layouts release-layouts-bad spare-check spare-check-bad \
	spare-check-region-bad signoff-spare metal-plan-check bench-metal bench-metal-bad metal-evb \
	metal-gds-compare metal-gds-compare-bad metal-spare-check metal-spare-check-table metal-spare-check-bad \
	signoff-metal metal-paths metal-paths-bad metal-scripts

.PHONY: signoff signoff-slice signoff-evb signoff-eco signoff-region signoff-region-top signoff-spare signoff-spare-top \
	signoff-metal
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

# The routed DEF files of releases 1.1, 1.2 and 1.4, made again, against
# those that were signed off
.PHONY: release-layouts release-layouts-bad release-layouts-record
release-layouts:
	grep -v '^#' runs/layouts.sha256 | sha256sum -c -

# A list with one hash changed must fail on that file alone
release-layouts-bad:
	@mkdir -p build/checks
	@grep -v '^#' runs/layouts.sha256 | sed '1s/^./0/;1s/^00/10/' >build/checks/layouts_bad.sha256
	@if sha256sum -c build/checks/layouts_bad.sha256 >build/checks/layouts_bad.log 2>&1; then \
	    echo "a changed hash passed"; exit 1; fi
	@grep -q ': FAILED$$' build/checks/layouts_bad.log && test "$$(grep -c ': OK$$' build/checks/layouts_bad.log)" -eq 4 \
	    || { cat build/checks/layouts_bad.log; exit 1; }
	@grep ': FAILED$$' build/checks/layouts_bad.log
	@echo "changed hash refused as expected"

release-layouts-record:
	{ sed -n '1,2p' runs/layouts.sha256; grep -v '^#' runs/layouts.sha256 | cut -d' ' -f3 | xargs sha256sum; } \
	    >runs/layouts.sha256.new
	mv runs/layouts.sha256.new runs/layouts.sha256

signoff:
	rm -rf build/slice build/evb build/eco build/region build/spare build/metal build/signoff build/views build/bist \
	    build/ecc build/correlate
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

.PHONY: clean
clean:
	rm -rf build/slice build/evb build/eco build/region build/spare build/metal build/signoff build/signoff_* build/views \
	    build/bist build/ecc build/correlate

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
