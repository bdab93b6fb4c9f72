# Release 1.4: the project's scripts on both levels with their spares, in a
# patched copy of the sources made as for release 1.2, included by the top
# Makefile

SPARE_ROOT := build/spare/root
SPARE_ROOT_RUN := release 1.4: the top of release 1.2 and the slice of release 1.1 with spare-cell clusters

# Layouts and sign-offs that the root reads; a copy can stand in for them,
# so that a rebuild during a run does not mix two layouts in its figures
SPARE_ROOT_SLICE ?= build/spare/slice
SPARE_ROOT_EVB ?= build/spare/evb
SPARE_ROOT_SLICE_SIGNOFF ?= build/signoff/slice_spare
SPARE_ROOT_SIGNOFF ?= build/signoff/evb_spare

# Both levels keep their release's synthesis
SPARE_ROOT_VARIABLES = ECO_ROOT=$(SPARE_ROOT) \
	ECO_SLICE_DIR=$(SPARE_ROOT_SLICE) ECO_SLICE_SYNTH_DIR=build/slice/synth \
	ECO_SLICE_SIGNOFF_DIR=$(SPARE_ROOT_SLICE_SIGNOFF) ECO_ROOT_SLICE_SIGNOFF_FILES="timing parasitics" \
	ECO_EVB_DIR=$(SPARE_ROOT_EVB) ECO_EVB_SYNTH_DIR=build/eco/evb/synth ECO_SIGNOFF_DIR=$(SPARE_ROOT_SIGNOFF) \
	'ECO_ROOT_RUN=$(SPARE_ROOT_RUN)'
SPARE_ROOT_MAKE = $(MAKE) --no-print-directory $(SPARE_ROOT_VARIABLES)

# Both levels changed, so the slice's own equivalence and scan shift run
# beside the steps of release 1.2's copy
SPARE_ROOT_STEPS := equiv-slice scan-shift-slice flat-timing clock-latency flat-ir scan-shift-evb reset-xcheck \
	equiv-evb bist ecc views views-compare correlate
SPARE_ROOT_BAD_STEPS := equiv-bad scan-shift-bad flat-timing-bad clock-latency-bad flat-ir-bad reset-xcheck-bad \
	ecc-bad views-compare-bad views-signoff-bad views-bad correlate-bad

.PHONY: spare-root spare-scripts spare-scripts-bad spare-steps spare-root-steps spare-root-bad spare-root-bad-cases

spare-root:
	+$(SPARE_ROOT_MAKE) eco-root

spare-scripts: spare-root
	+$(SPARE_ROOT_MAKE) spare-root-steps SPARE_RUN_NAME=spare-scripts 'SPARE_RUN_STEPS=$(SPARE_ROOT_STEPS)'

spare-scripts-bad:
	+$(SPARE_ROOT_MAKE) spare-root-steps SPARE_RUN_NAME=spare-scripts-bad 'SPARE_RUN_STEPS=$(SPARE_ROOT_BAD_STEPS)'

# Some steps in the root as it stands, for example
# make spare-steps SPARE_STEPS='equiv-slice scan-shift-slice'
spare-steps:
	+$(SPARE_ROOT_MAKE) spare-root-steps SPARE_RUN_NAME=spare-steps 'SPARE_RUN_STEPS=$(SPARE_STEPS)'

spare-root-steps: eco-root-ready
	@test "$(ECO_ROOT)" = $(SPARE_ROOT) -a -n "$(SPARE_RUN_STEPS)" \
	    || { echo "no steps, or not the root of release 1.4: run make spare-scripts"; exit 1; }
	$(call eco_root_steps,$(SPARE_RUN_NAME),$(SPARE_RUN_STEPS))

# Faulty roots must be refused, each for its own reason: roots on release
# 1.1's slice, on its sign-off, on release 1.2's top without spares, an
# empty slice folder and an empty slice sign-off
SPARE_ROOT_BAD := build/spare/root_bad

spare-root-bad:
	rm -rf $(SPARE_ROOT_BAD)
	mkdir -p $(SPARE_ROOT_BAD)/empty
	+$(SPARE_ROOT_MAKE) spare-root-bad-cases ECO_ROOT_BAD=$(SPARE_ROOT_BAD) ECO_ROOT_SIGNOFF_FILES=

# one root on other folders: $(1) case, $(2) make arguments
spare_other_root = $(MAKE) --no-print-directory eco-root ECO_ROOT=$(ECO_ROOT_BAD)/$(1)/root $(2) \
	ECO_ROOT_SLICE_SIGNOFF_FILES= >$(ECO_ROOT_BAD)/$(1).build.log 2>&1 \
	|| { echo "$(1): the root on other folders was not built"; tail -n 5 $(ECO_ROOT_BAD)/$(1).build.log; exit 1; }

spare-root-bad-cases:
	@test "$(ECO_ROOT_BAD)" = $(SPARE_ROOT_BAD) || { echo "run make spare-root-bad"; exit 1; }
	$(call spare_other_root,slice,ECO_SLICE_DIR=build/slice)
	$(call spare_other_root,signoff,ECO_SLICE_SIGNOFF_DIR=build/signoff/slice)
	$(call spare_other_root,top,ECO_EVB_DIR=build/eco/evb)
	$(call eco_root_bad,slice,eco-root-ready,the root reads another slice or slice sign-off than $(SPARE_ROOT_SLICE))
	$(call eco_root_bad,signoff,eco-root-ready,the root reads another slice or slice sign-off than $(SPARE_ROOT_SLICE))
	$(call eco_root_bad,top,eco-root-ready,the root reads another layout or sign-off than $(SPARE_ROOT_EVB))
	$(call eco_root_bad,empty,eco-root ECO_SLICE_DIR=$(ECO_ROOT_BAD)/empty,empty/final/evb_slice.odb is missing)
	$(call eco_root_bad,unsigned,eco-root ECO_SLICE_SIGNOFF_DIR=$(ECO_ROOT_BAD)/empty,empty/timing is missing)
	@echo "faulty roots of release 1.4 are refused as expected"
