# Release 1.6: the project's scripts on release 1.6's layouts, in a patched
# copy of the sources with the patches of releases 1.2, 1.5 and 1.6, included
# by the top Makefile

RATE_ROOT := build/rate/root
RATE_ROOT_RUN := release 1.6: the top of release 1.5 over the slice laid out again with the mended pairing of the reassembly buffer

# Layouts and sign-offs that the root reads
RATE_ROOT_SLICE ?= $(RATE_TREE)/build/spare/slice
RATE_ROOT_EVB ?= build/rate/evb
RATE_ROOT_SLICE_SIGNOFF ?= build/signoff/slice_rate
RATE_ROOT_SIGNOFF ?= build/signoff/evb_rate
RATE_ROOT_PATCHES = $(sort $(wildcard eco/*.patch)) $(METAL_PATCHES) $(RATE_PATCHES)

# The top takes release 1.5's synthesis, the slice the new run's
RATE_ROOT_VARIABLES = ECO_ROOT=$(RATE_ROOT) 'ECO_ROOT_PATCHES=$(RATE_ROOT_PATCHES)' \
	ECO_SLICE_DIR=$(RATE_ROOT_SLICE) ECO_SLICE_SYNTH_DIR=$(RATE_TREE)/build/slice/synth \
	ECO_SLICE_SIGNOFF_DIR=$(RATE_ROOT_SLICE_SIGNOFF) ECO_ROOT_SLICE_SIGNOFF_FILES="timing parasitics" \
	ECO_EVB_DIR=$(RATE_ROOT_EVB) ECO_EVB_SYNTH_DIR=build/metal/synth ECO_SIGNOFF_DIR=$(RATE_ROOT_SIGNOFF) \
	'ECO_ROOT_RUN=$(RATE_ROOT_RUN)'
RATE_ROOT_MAKE = $(MAKE) --no-print-directory $(RATE_ROOT_VARIABLES)

# Both levels: the slice is new and the top has it beneath
RATE_ROOT_STEPS := flat-timing clock-latency flat-ir scan-shift-slice scan-shift-evb reset-xcheck equiv-slice \
	equiv-evb bist ecc views views-compare correlate
RATE_ROOT_BAD_STEPS := equiv-bad scan-shift-bad flat-timing-bad clock-latency-bad flat-ir-bad reset-xcheck-bad \
	ecc-bad views-compare-bad views-signoff-bad views-bad correlate-bad

.PHONY: rate-root rate-scripts rate-scripts-bad rate-steps rate-root-steps rate-root-bad rate-root-bad-cases

rate-root:
	+$(RATE_ROOT_MAKE) eco-root

rate-scripts: rate-root
	+$(RATE_ROOT_MAKE) rate-root-steps RATE_RUN_NAME=rate-scripts 'RATE_RUN_STEPS=$(RATE_ROOT_STEPS)'

rate-scripts-bad:
	+$(RATE_ROOT_MAKE) rate-root-steps RATE_RUN_NAME=rate-scripts-bad 'RATE_RUN_STEPS=$(RATE_ROOT_BAD_STEPS)'

# Some steps in the root as it stands, for example
# make rate-steps RATE_STEPS='equiv-evb bist'
rate-steps:
	+$(RATE_ROOT_MAKE) rate-root-steps RATE_RUN_NAME=rate-steps 'RATE_RUN_STEPS=$(RATE_STEPS)'

rate-root-steps: eco-root-ready
	@test "$(ECO_ROOT)" = $(RATE_ROOT) -a -n "$(RATE_RUN_STEPS)" \
	    || { echo "no steps, or not the root of release 1.6: run make rate-scripts"; exit 1; }
	$(call eco_root_steps,$(RATE_RUN_NAME),$(RATE_RUN_STEPS))

# Faulty roots must be refused, each for its own reason: a root on release
# 1.5's slice, one without release 1.6's patches, and an empty sign-off
RATE_ROOT_BAD := build/rate/root_bad

rate-root-bad:
	rm -rf $(RATE_ROOT_BAD)
	mkdir -p $(RATE_ROOT_BAD)/empty
	+$(RATE_ROOT_MAKE) rate-root-bad-cases ECO_ROOT_BAD=$(RATE_ROOT_BAD) ECO_ROOT_SIGNOFF_FILES=

# one root on other folders or patches: $(1) case, $(2) make arguments
rate_other_root = $(MAKE) --no-print-directory eco-root ECO_ROOT=$(ECO_ROOT_BAD)/$(1)/root $(2) \
	>$(ECO_ROOT_BAD)/$(1).build.log 2>&1 \
	|| { echo "$(1): the root on other folders was not built"; tail -n 5 $(ECO_ROOT_BAD)/$(1).build.log; exit 1; }

rate-root-bad-cases:
	@test "$(ECO_ROOT_BAD)" = $(RATE_ROOT_BAD) || { echo "run make rate-root-bad"; exit 1; }
	$(call rate_other_root,slice,ECO_SLICE_DIR=build/spare/slice)
	$(call rate_other_root,patches,'ECO_ROOT_PATCHES=$(sort $(wildcard eco/*.patch)) $(METAL_PATCHES)')
	$(call eco_root_bad,slice,eco-root-ready,the root reads another slice or slice sign-off than $(RATE_ROOT_SLICE))
	$(call eco_root_bad,patches,eco-root-ready,eco/ has changed since the root was built)
	$(call eco_root_bad,unsigned,eco-root ECO_ROOT_SIGNOFF_FILES=timing ECO_SIGNOFF_DIR=$(ECO_ROOT_BAD)/empty,empty/timing is missing)
	@echo "faulty roots of release 1.6 are refused as expected"
