# Release 1.2: the project's scripts on the ECO layout of the top, run in a
# patched copy of the sources, included by the top Makefile

ECO_ROOT := build/eco/root
ECO_EVB_DIR ?= $(CURDIR)/build/eco/evb
ECO_EVB_SYNTH_DIR ?= $(ECO_EVB_DIR)/synth
ECO_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/evb_eco
ECO_SLICE_DIR ?= $(CURDIR)/build/slice
ECO_SLICE_SYNTH_DIR ?= $(ECO_SLICE_DIR)/synth
ECO_SLICE_SIGNOFF_DIR ?= $(CURDIR)/build/signoff/slice
ECO_RULES_DIR ?= $(CURDIR)/build/rules
ECO_ROOT_SOURCES := Makefile flow scripts constraints tools designs signoff model doc rtl tb tests
ECO_ROOT_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_ROOT_RECORD := $(ECO_ROOT)/build/patches.md5

# Layout files that must be there before the root is used
ECO_ROOT_EVB_FILES := $(addprefix final/evb_top,.odb .def .v .sdc .gds .lef .full.lef \
	$(foreach corner,slow typ fast,_$(corner).lib _$(corner).spef)) final/timing.txt synth/evb_top.v synth/hints
ECO_ROOT_SLICE_FILES := $(addprefix final/evb_slice,.odb .def .v .gds .lef \
	$(foreach corner,slow typ fast,_$(corner).lib _$(corner).spef)) synth/evb_slice.v synth/hints
ECO_ROOT_SIGNOFF_FILES := timing parasitics

# The slice's sign-off is not required by default, because CI builds the
# root without it
ECO_ROOT_SLICE_SIGNOFF_FILES ?=

# A level's folder in the root is one link to the level's folder. Where its
# synthesis lies elsewhere, it is a folder that links that synthesis and
# each stage of the layout. $(1) level, $(2) its folder, $(3) its synthesis
ECO_ROOT_STAGES := place cts groute route eco final
eco_root_level = $(if $(filter $(abspath $(2)/synth),$(abspath $(3))),ln -s $(abspath $(2)) $(ECO_ROOT)/build/$(1),\
	mkdir $(ECO_ROOT)/build/$(1) && ln -s $(abspath $(3)) $(ECO_ROOT)/build/$(1)/synth \
	$(foreach stage,$(wildcard $(addprefix $(2)/,$(ECO_ROOT_STAGES))),&& ln -s $(abspath $(stage)) $(ECO_ROOT)/build/$(1)/))

# files $(2) of level $(1) in the root, named where they were looked for
# in folder $(3) and synthesis $(4)
define eco_root_files
	@for file in $(2); do \
	    test -e $(ECO_ROOT)/build/$(1)/$$file && continue; \
	    case $$file in synth/*) echo "$(4)/$${file#synth/} is missing" ;; *) echo "$(3)/$$file is missing" ;; esac; \
	    exit 1; \
	done
endef

# the same existing file or folder through both paths
eco_same = test -n "$$(realpath -e $(1))" -a "$$(realpath -e $(1))" = "$$(realpath -e $(2))"

# Inside the root the layouts are inputs and are never rebuilt. The layout
# rules reach them through the links, and the patched sources are newer
# than any layout, so make is told to take these files as they are (-o).
# Only the first make in the root gets that. The views' rule, which a
# nested make may run, builds the final stages first when it reads them
# from build/*/final, so it is given them as ./build/*/final.
ECO_ROOT_KEEP := build/slice/synth/evb_slice.v build/evb/synth/evb_top.v \
	build/slice/final/evb_slice.gds build/evb/final/evb_top.gds build/slice/final/clock_latency.txt \
	$(foreach corner,slow typ fast,build/slice/final/evb_slice_$(corner).lib \
	    build/evb/final/evb_top_$(corner).lib build/rules/rcx_$(corner).rules) \
	$(foreach stage,place cts groute route eco,build/slice/$(stage)/evb_slice.odb build/evb/$(stage)/evb_top.odb)

# Cores of every run in the root; empty leaves each script on its own pins
ECO_ROOT_CPUS ?=
ECO_ROOT_CPU_VARIABLES := FLAT_CPUS CLOCK_CPUS POWER_CPUS CORRELATE_CPUS VIEWS_CPUS BIST_SIM_CORES ECC_SIM_CORES
ECO_ROOT_PIN_VARIABLES := EQUIV_PIN RESET_SIM_PIN SCAN_SIM_PIN
ECO_ROOT_PINS = $(if $(ECO_ROOT_CPUS),$(foreach name,$(ECO_ROOT_CPU_VARIABLES),$(name)=$(ECO_ROOT_CPUS)) \
	$(foreach name,$(ECO_ROOT_PIN_VARIABLES),'$(name)=taskset -c $(ECO_ROOT_CPUS)'))

ECO_ROOT_THREAD_VARIABLES := THREADS FLAT_THREADS CLOCK_THREADS POWER_THREADS POWER_SIM_THREADS CORRELATE_THREADS \
	VIEWS_THREADS EQUIV_THREADS RESET_SIM_THREADS SCAN_SIM_THREADS BIST_SIM_THREADS BIST_JOBS ECC_SIM_THREADS
ECO_ROOT_RUN ?= the ECO layout of the top, release 1.2

# Within a step every part runs (-k), so that BIST, say, still runs its
# faults when the clean netlist run fails
ECO_ROOT_MAKE = $(if $(ECO_ROOT_CPUS),taskset -c $(ECO_ROOT_CPUS)) $(MAKE) --no-print-directory -k -C $(ECO_ROOT) \
	$(addprefix -o ,$(ECO_ROOT_KEEP)) $(foreach name,$(ECO_ROOT_THREAD_VARIABLES),$(name)=$($(name))) \
	$(ECO_ROOT_PINS) VIEWS_SLICE_FROM=./build/slice/final VIEWS_EVB_FROM=./build/evb/final \
	'VIEWS_SIGNOFF_RUN=$(ECO_ROOT_RUN)'

.PHONY: eco-root eco-root-ready eco-root-bad

# Sources copied with their dates, then patched
eco-root:
	@test -n "$(ECO_ROOT_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)/build/signoff
	cp -a $(ECO_ROOT_SOURCES) $(ECO_ROOT)/
	@for patch in $(ECO_ROOT_PATCHES); do \
	    for file in $$(sed -n 's|^--- a/\([^[:space:]]*\).*|\1|p' $$patch); do \
	        test -f $(ECO_ROOT)/$$file || { echo "$$patch: $$file is not in the root"; exit 1; }; \
	    done; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_ROOT) -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	    for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); do \
	        test -f $(ECO_ROOT)/$$file || { echo "$$patch: $$file is missing after patching"; exit 1; }; \
	    done; \
	done

# The slice, the rules and the slice's sign-off of the main build, the top
# and its sign-off from the ECO, unless other folders are given
	$(call eco_root_level,slice,$(ECO_SLICE_DIR),$(ECO_SLICE_SYNTH_DIR))
	$(call eco_root_level,evb,$(ECO_EVB_DIR),$(ECO_EVB_SYNTH_DIR))
	ln -s $(abspath $(ECO_RULES_DIR)) $(ECO_ROOT)/build/rules
	ln -s $(abspath $(ECO_SLICE_SIGNOFF_DIR)) $(ECO_ROOT)/build/signoff/slice
	ln -s $(abspath $(ECO_SIGNOFF_DIR)) $(ECO_ROOT)/build/signoff/evb
	$(call eco_root_files,evb,$(ECO_ROOT_EVB_FILES),$(ECO_EVB_DIR),$(ECO_EVB_SYNTH_DIR))
	@for file in $(ECO_ROOT_SIGNOFF_FILES); do \
	    test -e $(ECO_ROOT)/build/signoff/evb/$$file || { echo "$(ECO_SIGNOFF_DIR)/$$file is missing"; exit 1; }; done
	$(call eco_root_files,slice,$(ECO_ROOT_SLICE_FILES),$(ECO_SLICE_DIR),$(ECO_SLICE_SYNTH_DIR))
	@for file in $(ECO_ROOT_SLICE_SIGNOFF_FILES); do \
	    test -e $(ECO_ROOT)/build/signoff/slice/$$file || { echo "$(ECO_SLICE_SIGNOFF_DIR)/$$file is missing"; exit 1; }; done
	md5sum $(ECO_ROOT_PATCHES) >$(ECO_ROOT_RECORD)
	cat $(ECO_ROOT_RECORD)

# A root built from other patches than eco/ now holds, or on another
# layout, synthesis, sign-off or rules, is refused. The layouts are
# compared by their final stage, which a root reaches through one link or
# two.
eco-root-ready:
	@test -f $(ECO_ROOT_RECORD) || { echo "no complete ECO root: run make eco-root"; exit 1; }
	@test -n "$(ECO_ROOT_PATCHES)" && md5sum $(ECO_ROOT_PATCHES) | cmp -s - $(ECO_ROOT_RECORD) \
	    || { echo "eco/ has changed since the root was built: run make eco-root"; exit 1; }
	@$(call eco_same,$(ECO_ROOT)/build/evb/final,$(ECO_EVB_DIR)/final) \
	    && $(call eco_same,$(ECO_ROOT)/build/evb/synth,$(ECO_EVB_SYNTH_DIR)) \
	    && test "$$(readlink $(ECO_ROOT)/build/signoff/evb)" = $(abspath $(ECO_SIGNOFF_DIR)) \
	    || { echo "the root reads another layout or sign-off than $(ECO_EVB_DIR) and $(ECO_SIGNOFF_DIR)"; exit 1; }
	@$(call eco_same,$(ECO_ROOT)/build/slice/final,$(ECO_SLICE_DIR)/final) \
	    && $(call eco_same,$(ECO_ROOT)/build/slice/synth,$(ECO_SLICE_SYNTH_DIR)) \
	    && test "$$(readlink $(ECO_ROOT)/build/signoff/slice)" = $(abspath $(ECO_SLICE_SIGNOFF_DIR)) \
	    || { echo "the root reads another slice or slice sign-off than $(ECO_SLICE_DIR) and $(ECO_SLICE_SIGNOFF_DIR)"; exit 1; }
	@test "$$(readlink $(ECO_ROOT)/build/rules)" = $(abspath $(ECO_RULES_DIR)) \
	    || { echo "the root reads other extraction rules than $(ECO_RULES_DIR)"; exit 1; }

# Faulty roots must be refused, each for its own reason: a patch whose
# context was changed, a patch on a file outside the copied sources, an
# empty layout folder, a root recorded with other patches and one linked
# to another layout
ECO_ROOT_BAD := build/eco/root_bad
ECO_ROOT_BAD_PATCH := $(firstword $(ECO_ROOT_PATCHES))

# one faulty root: $(1) case, $(2) make arguments, $(3) expected message
define eco_root_bad
	@if $(MAKE) --no-print-directory $(2) ECO_ROOT=$(ECO_ROOT_BAD)/$(1)/root >$(ECO_ROOT_BAD)/$(1).log 2>&1; then \
	    echo "$(1): the root was accepted"; exit 1; fi; \
	grep '$(3)' $(ECO_ROOT_BAD)/$(1).log \
	    || { echo "$(1): refused for another reason"; tail -n 5 $(ECO_ROOT_BAD)/$(1).log; exit 1; }

endef

eco-root-bad:
	@test -n "$(ECO_ROOT_BAD_PATCH)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(ECO_ROOT_BAD)
	mkdir -p $(ECO_ROOT_BAD)/empty $(ECO_ROOT_BAD)/recorded/root/build $(ECO_ROOT_BAD)/linked/root/build/signoff
	awk '!done && /^ / { $$0 = $$0 " changed"; done = 1 } 1' $(ECO_ROOT_BAD_PATCH) >$(ECO_ROOT_BAD)/context.patch
	sed 's,^\(---\|+++\) \([ab]\)/,\1 \2/runs/,' $(ECO_ROOT_BAD_PATCH) >$(ECO_ROOT_BAD)/outside.patch
	md5sum $(ECO_ROOT_BAD)/context.patch >$(ECO_ROOT_BAD)/recorded/root/build/patches.md5
	md5sum $(ECO_ROOT_PATCHES) >$(ECO_ROOT_BAD)/linked/root/build/patches.md5
	ln -s $(CURDIR)/$(ECO_ROOT_BAD)/empty $(ECO_ROOT_BAD)/linked/root/build/evb
	ln -s $(abspath $(ECO_SIGNOFF_DIR)) $(ECO_ROOT_BAD)/linked/root/build/signoff/evb
	$(call eco_root_bad,context,eco-root ECO_ROOT_PATCHES=$(ECO_ROOT_BAD)/context.patch,context.patch does not apply)
	$(call eco_root_bad,outside,eco-root ECO_ROOT_PATCHES=$(ECO_ROOT_BAD)/outside.patch,outside.patch: runs/.* is not in the root)
	$(call eco_root_bad,empty,eco-root ECO_EVB_DIR=$(ECO_ROOT_BAD)/empty,empty/final/evb_top.odb is missing)
	$(call eco_root_bad,recorded,eco-root-ready,eco/ has changed since the root was built)
	$(call eco_root_bad,linked,eco-root-ready,the root reads another layout or sign-off)
	@echo "faulty roots are refused as expected"

# Project scripts in the root, as make signoff runs them after sign-off.
# The slice is used as released, so of its own checks only those that
# read the top run again.
ECO_ROOT_STEPS := eco-flat-timing eco-clock-latency eco-flat-ir eco-scan-shift eco-reset-xcheck eco-equiv \
	eco-bist eco-ecc eco-handoff-views eco-views-compare eco-correlate
ECO_ROOT_BAD_STEPS := eco-clock-latency-bad eco-flat-ir-bad eco-ecc-bad eco-views-compare-bad \
	eco-views-signoff-bad eco-views-bad eco-correlate-bad

ECO_ROOT_TARGET_scan-shift := scan-shift-evb
ECO_ROOT_TARGET_equiv := equiv-evb
ECO_ROOT_TARGET_handoff-views := views

.PHONY: eco-scripts eco-scripts-bad eco-power-runs $(ECO_ROOT_STEPS) $(ECO_ROOT_BAD_STEPS)

eco_root_target = $(or $(ECO_ROOT_TARGET_$(1:eco-%=%)),$(1:eco-%=%))

$(ECO_ROOT_STEPS) $(ECO_ROOT_BAD_STEPS) eco-power-runs: eco-root-ready
	+$(ECO_ROOT_MAKE) $(call eco_root_target,$@)

# Every step runs, and any failure fails the whole. The steps call the root
# directly, so that no target of the main build can stand in for one.
define eco_root_steps
	@+failed=""; \
	$(foreach step,$(2),echo "=== $(step)"; start=$$(date +%s); \
	    $(ECO_ROOT_MAKE) $(call eco_root_target,$(step)) || failed="$$failed $(step)"; \
	    echo "=== $(step): $$(( $$(date +%s) - start )) s";) \
	if [ -n "$$failed" ]; then echo "make $(1) failed:$$failed"; exit 1; fi; \
	echo "make $(1) passed"
endef

eco-scripts: eco-root
	$(call eco_root_steps,eco-scripts,$(ECO_ROOT_STEPS))

# Faulty cases of the checks above, on the root's own results
eco-scripts-bad: eco-root-ready
	$(call eco_root_steps,eco-scripts-bad,$(ECO_ROOT_BAD_STEPS))
