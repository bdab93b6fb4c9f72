# Release 1.5: the project's scripts on release 1.5's top, in a patched copy
# of the sources with release 1.2's patches and then release 1.5's, included
# by the top Makefile

METAL_ROOT := build/metal/root
METAL_ROOT_RUN := release 1.5: the top of release 1.4 with the TIMEOUT range held in metal, on the slice of release 1.4

# Layouts and sign-offs that the root reads
METAL_ROOT_SLICE ?= build/spare/slice
METAL_ROOT_EVB ?= build/metal/evb
METAL_ROOT_SLICE_SIGNOFF ?= build/signoff/slice_spare
METAL_ROOT_SIGNOFF ?= build/signoff/evb_metal
METAL_ROOT_PATCHES = $(sort $(wildcard eco/*.patch)) $(METAL_PATCHES)

# The top takes release 1.5's synthesis, the slice release 1.1's
METAL_ROOT_VARIABLES = ECO_ROOT=$(METAL_ROOT) 'ECO_ROOT_PATCHES=$(METAL_ROOT_PATCHES)' \
	ECO_SLICE_DIR=$(METAL_ROOT_SLICE) ECO_SLICE_SYNTH_DIR=build/slice/synth \
	ECO_SLICE_SIGNOFF_DIR=$(METAL_ROOT_SLICE_SIGNOFF) ECO_ROOT_SLICE_SIGNOFF_FILES="timing parasitics" \
	ECO_EVB_DIR=$(METAL_ROOT_EVB) ECO_EVB_SYNTH_DIR=build/metal/synth ECO_SIGNOFF_DIR=$(METAL_ROOT_SIGNOFF) \
	'ECO_ROOT_RUN=$(METAL_ROOT_RUN)'
METAL_ROOT_MAKE = $(MAKE) --no-print-directory $(METAL_ROOT_VARIABLES)

# Only the top changed, so the slice's own equivalence and scan shift stay
# as release 1.4 ran them
METAL_ROOT_STEPS := flat-timing clock-latency flat-ir scan-shift-evb reset-xcheck equiv-evb bist ecc views \
	views-compare correlate
METAL_ROOT_BAD_STEPS := equiv-bad scan-shift-bad flat-timing-bad clock-latency-bad flat-ir-bad reset-xcheck-bad \
	ecc-bad views-compare-bad views-signoff-bad views-bad correlate-bad

.PHONY: metal-root metal-scripts metal-scripts-bad metal-steps metal-root-steps metal-root-bad metal-root-bad-cases

metal-root:
	+$(METAL_ROOT_MAKE) eco-root

metal-scripts: metal-root
	+$(METAL_ROOT_MAKE) metal-root-steps METAL_RUN_NAME=metal-scripts 'METAL_RUN_STEPS=$(METAL_ROOT_STEPS)'

metal-scripts-bad:
	+$(METAL_ROOT_MAKE) metal-root-steps METAL_RUN_NAME=metal-scripts-bad 'METAL_RUN_STEPS=$(METAL_ROOT_BAD_STEPS)'

# Some steps in the root as it stands, for example
# make metal-steps METAL_STEPS='equiv-evb bist'
metal-steps:
	+$(METAL_ROOT_MAKE) metal-root-steps METAL_RUN_NAME=metal-steps 'METAL_RUN_STEPS=$(METAL_STEPS)'

metal-root-steps: eco-root-ready
	@test "$(ECO_ROOT)" = $(METAL_ROOT) -a -n "$(METAL_RUN_STEPS)" \
	    || { echo "no steps, or not the root of release 1.5: run make metal-scripts"; exit 1; }
	$(call eco_root_steps,$(METAL_RUN_NAME),$(METAL_RUN_STEPS))

# Faulty roots must be refused, each for its own reason: a root on release
# 1.4's top, one without release 1.5's patches, and an empty sign-off
METAL_ROOT_BAD := build/metal/root_bad

metal-root-bad:
	rm -rf $(METAL_ROOT_BAD)
	mkdir -p $(METAL_ROOT_BAD)/empty
	+$(METAL_ROOT_MAKE) metal-root-bad-cases ECO_ROOT_BAD=$(METAL_ROOT_BAD) ECO_ROOT_SIGNOFF_FILES=

# one root on other folders or patches: $(1) case, $(2) make arguments
metal_other_root = $(MAKE) --no-print-directory eco-root ECO_ROOT=$(ECO_ROOT_BAD)/$(1)/root $(2) \
	>$(ECO_ROOT_BAD)/$(1).build.log 2>&1 \
	|| { echo "$(1): the root on other folders was not built"; tail -n 5 $(ECO_ROOT_BAD)/$(1).build.log; exit 1; }

metal-root-bad-cases:
	@test "$(ECO_ROOT_BAD)" = $(METAL_ROOT_BAD) || { echo "run make metal-root-bad"; exit 1; }
	$(call metal_other_root,top,ECO_EVB_DIR=build/spare/evb)
	$(call metal_other_root,patches,'ECO_ROOT_PATCHES=$(sort $(wildcard eco/*.patch))')
	$(call eco_root_bad,top,eco-root-ready,the root reads another layout or sign-off than $(METAL_ROOT_EVB))
	$(call eco_root_bad,patches,eco-root-ready,eco/ has changed since the root was built)
	$(call eco_root_bad,unsigned,eco-root ECO_ROOT_SIGNOFF_FILES=timing ECO_SIGNOFF_DIR=$(ECO_ROOT_BAD)/empty,empty/timing is missing)
	@echo "faulty roots of release 1.5 are refused as expected"
