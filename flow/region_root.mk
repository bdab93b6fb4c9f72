# Release 1.3: the project's scripts on the new slice and release 1.2's top,
# in a patched copy of the sources made as for release 1.2, included by the
# top Makefile

REGION_ROOT := build/region/root
REGION_ROOT_RUN := release 1.3: the top of release 1.2 on the slice with its clock tree by region

# Release 1.1's leaf net that the clock's faulty case slows is not in the
# new tree, so the case slows a leaf net of the new tree instead
REGION_CLOCK_BAD_NET := clknet_leaf_8_clk_region_logic_centre

# Layouts and sign-offs that the root reads. A rebuild of the layouts during
# a run would mix two layouts in its figures, so these can name a copy.
REGION_ROOT_SLICE ?= build/region/slice
REGION_ROOT_EVB ?= build/region/evb
REGION_ROOT_SLICE_SIGNOFF ?= build/signoff/slice_region
REGION_ROOT_SIGNOFF ?= build/signoff/evb_region

# The new slice was built on release 1.1's placement and synthesis, and the
# top is release 1.2's, so each level's synthesis is read from its release
REGION_ROOT_VARIABLES = ECO_ROOT=$(REGION_ROOT) \
	ECO_SLICE_DIR=$(REGION_ROOT_SLICE) ECO_SLICE_SYNTH_DIR=build/slice/synth \
	ECO_SLICE_SIGNOFF_DIR=$(REGION_ROOT_SLICE_SIGNOFF) ECO_ROOT_SLICE_SIGNOFF_FILES="timing parasitics" \
	ECO_EVB_DIR=$(REGION_ROOT_EVB) ECO_EVB_SYNTH_DIR=build/eco/evb/synth ECO_SIGNOFF_DIR=$(REGION_ROOT_SIGNOFF) \
	'ECO_ROOT_RUN=$(REGION_ROOT_RUN)' CLOCK_BAD_NET=$(REGION_CLOCK_BAD_NET)
REGION_ROOT_MAKE = $(MAKE) --no-print-directory $(REGION_ROOT_VARIABLES)

# The steps of release 1.2's copy, and the slice's own equivalence and
# scan shift, since the slice changed
REGION_ROOT_STEPS := equiv-slice scan-shift-slice flat-timing clock-latency flat-ir scan-shift-evb reset-xcheck \
	equiv-evb bist ecc views views-compare correlate
REGION_ROOT_BAD_STEPS := equiv-bad scan-shift-bad flat-timing-bad clock-latency-bad flat-ir-bad reset-xcheck-bad \
	ecc-bad views-compare-bad views-signoff-bad views-bad correlate-bad

.PHONY: region-root region-scripts region-scripts-bad region-steps region-root-steps region-root-bad region-root-bad-cases

region-root:
	+$(REGION_ROOT_MAKE) eco-root

region-scripts: region-root
	+$(REGION_ROOT_MAKE) region-root-steps REGION_RUN_NAME=region-scripts 'REGION_RUN_STEPS=$(REGION_ROOT_STEPS)'

region-scripts-bad:
	+$(REGION_ROOT_MAKE) region-root-steps REGION_RUN_NAME=region-scripts-bad 'REGION_RUN_STEPS=$(REGION_ROOT_BAD_STEPS)'

# Some steps in the root as it stands, for example
# make region-steps REGION_STEPS='equiv-slice scan-shift-slice'
region-steps:
	+$(REGION_ROOT_MAKE) region-root-steps REGION_RUN_NAME=region-steps 'REGION_RUN_STEPS=$(REGION_STEPS)'

# Runs in the recursive make, whose variables name the root
region-root-steps: eco-root-ready
	@test "$(ECO_ROOT)" = $(REGION_ROOT) -a -n "$(REGION_RUN_STEPS)" \
	    || { echo "no steps, or not the root of release 1.3: run make region-scripts"; exit 1; }
	$(call eco_root_steps,$(REGION_RUN_NAME),$(REGION_RUN_STEPS))

# Faulty roots must be refused, each for its own reason: roots built on
# release 1.1's slice, on its sign-off and on release 1.1's synthesis of the
# top, the new slice without a synthesis of its own, an empty slice folder
# and an empty slice sign-off. The top's sign-off is not needed here.
REGION_ROOT_BAD := build/region/root_bad

region-root-bad:
	rm -rf $(REGION_ROOT_BAD)
	mkdir -p $(REGION_ROOT_BAD)/empty
	+$(REGION_ROOT_MAKE) region-root-bad-cases ECO_ROOT_BAD=$(REGION_ROOT_BAD) ECO_ROOT_SIGNOFF_FILES=

# one root on other folders: $(1) case, $(2) make arguments
region_other_root = $(MAKE) --no-print-directory eco-root ECO_ROOT=$(ECO_ROOT_BAD)/$(1)/root $(2) \
	ECO_ROOT_SLICE_SIGNOFF_FILES= >$(ECO_ROOT_BAD)/$(1).build.log 2>&1 \
	|| { echo "$(1): the root on other folders was not built"; tail -n 5 $(ECO_ROOT_BAD)/$(1).build.log; exit 1; }

region-root-bad-cases:
	@test "$(ECO_ROOT_BAD)" = $(REGION_ROOT_BAD) || { echo "run make region-root-bad"; exit 1; }
	$(call region_other_root,slice,ECO_SLICE_DIR=build/slice)
	$(call region_other_root,signoff,ECO_SLICE_SIGNOFF_DIR=build/signoff/slice)
	$(call region_other_root,synthesis,ECO_EVB_SYNTH_DIR=build/evb/synth)
	$(call eco_root_bad,slice,eco-root-ready,the root reads another slice or slice sign-off than $(REGION_ROOT_SLICE))
	$(call eco_root_bad,signoff,eco-root-ready,the root reads another slice or slice sign-off than $(REGION_ROOT_SLICE))
	$(call eco_root_bad,synthesis,eco-root-ready,the root reads another layout or sign-off than $(REGION_ROOT_EVB))
	$(call eco_root_bad,unsynthesized,eco-root ECO_SLICE_SYNTH_DIR=$(REGION_ROOT_SLICE)/synth,$(REGION_ROOT_SLICE)/synth/evb_slice.v is missing)
	$(call eco_root_bad,empty,eco-root ECO_SLICE_DIR=$(ECO_ROOT_BAD)/empty,empty/final/evb_slice.odb is missing)
	$(call eco_root_bad,unsigned,eco-root ECO_SLICE_SIGNOFF_DIR=$(ECO_ROOT_BAD)/empty,empty/timing is missing)
	@echo "faulty roots of release 1.3 are refused as expected"
