# Spare-cell checks of release 1.4's routed levels, included by the top Makefile

SPARE_CHECK_SLICE ?= build/spare/slice/final
SPARE_CHECK_EVB ?= build/spare/evb/final
SPARE_CHECK_OUT ?= build/spare/checks
SPARE_CHECK_RELEASE_SLICE ?= build/slice/final
SPARE_CHECK_RELEASE_EVB ?= build/eco/evb/final
SPARE_CHECK_CPUS ?= 0-1
SPARE_CHECK_PIN = taskset -c $(SPARE_CHECK_CPUS)
SPARE_CHECK_TIMEOUT ?= 300

.PHONY: spare-check spare-check-bad spare-check-region-bad

# Clusters at each level (Physical specification, Spare cells)
SPARE_CLUSTERS_slice = 17
SPARE_CLUSTERS_top = 20

# The top's LEFs over the slice LEF in folder $(1)
spare_top_lefs = $(TECH_LEF) $(filter-out %/evb_slice.lef,$(ECO_LEFS)) $(1)/evb_slice.lef

# one run: $(1) level, $(2) DEF, $(3) LEFs, $(4) clusters, $(5) log
spare_check = SPARE_LEVEL=$(1) SPARE_DEF=$(2) SPARE_LEFS="$(3)" SPARE_CLUSTERS=$(4) SPARE_CHANNEL=$(EVB_CHANNEL_NS) \
	$(SPARE_CHECK_PIN) timeout $(SPARE_CHECK_TIMEOUT) $(PNR_EXE) -exit scripts/spare_check.tcl >$(5) 2>&1

# one copy: $(1) DEF, $(2) LEFs, $(3) clusters removed, $(4) copy, $(5) log
spare_remove = SPARE_DEF=$(1) SPARE_LEFS="$(2)" SPARE_REMOVE="$(3)" SPARE_REMOVE_OUT=$(4) \
	$(SPARE_CHECK_PIN) timeout $(SPARE_CHECK_TIMEOUT) $(PNR_EXE) -exit scripts/spare_remove.tcl >$(5) 2>&1

spare-check:
	@mkdir -p $(SPARE_CHECK_OUT)
	@failed=""; start=$$(date +%s); \
	$(call spare_check,slice,$(SPARE_CHECK_SLICE)/evb_slice.def,$(SLICE_LEFS),$(SPARE_CLUSTERS_slice),$(SPARE_CHECK_OUT)/slice.log) \
	    || failed="$$failed slice"; \
	grep -v '^\[INFO\|generated-by' $(SPARE_CHECK_OUT)/slice.log; \
	echo "spare check of the slice: $$(( $$(date +%s) - start )) s"; echo; start=$$(date +%s); \
	$(call spare_check,top,$(SPARE_CHECK_EVB)/evb_top.def,$(call spare_top_lefs,$(SPARE_CHECK_SLICE)),$(SPARE_CLUSTERS_top),$(SPARE_CHECK_OUT)/top.log) \
	    || failed="$$failed top"; \
	grep -v '^\[INFO\|generated-by' $(SPARE_CHECK_OUT)/top.log; \
	echo "spare check of the top: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "spare check failed:$$failed"; exit 1; fi

# Release 1.1's slice and release 1.2's top hold no spare, so each must
# fail on its cluster count, and not because it could not run
spare-check-bad:
	@mkdir -p $(SPARE_CHECK_OUT)
	@failed=""; start=$$(date +%s); \
	if $(call spare_check,slice,$(SPARE_CHECK_RELEASE_SLICE)/evb_slice.def,$(SLICE_LEFS),$(SPARE_CLUSTERS_slice),$(SPARE_CHECK_OUT)/slice_bad.log); then \
	    echo "release 1.1's slice: spare check passed"; failed="$$failed slice"; fi; \
	if $(call spare_check,top,$(SPARE_CHECK_RELEASE_EVB)/evb_top.def,$(call spare_top_lefs,$(SPARE_CHECK_RELEASE_SLICE)),$(SPARE_CLUSTERS_top),$(SPARE_CHECK_OUT)/top_bad.log); then \
	    echo "release 1.2's top: spare check passed"; failed="$$failed top"; fi; \
	for level in slice top; do \
	    log=$(SPARE_CHECK_OUT)/$${level}_bad.log; \
	    grep '^FAULT\|^spare check\|^Error' $$log | sed "s/^/$$level: /"; \
	    if grep -q 'cannot run\|^Error' $$log || ! grep -q '^spare check: FAIL ([0-9]' $$log \
	        || ! grep -q '^FAULT cluster count: 0 whole clusters' $$log; then \
	        echo "$$level: spare check failed for another reason"; failed="$$failed $$level"; fi; \
	done; \
	echo "faulty cases: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then exit 1; fi
	@echo "faulty case fails as expected"

# Copies of the new layouts without the clusters of one slice region and of
# the hub's east end. The expected count drops by the clusters removed, so
# each copy must fail on coverage alone.
SPARE_REGION_BAD_slice = spare_corridor_east_*
SPARE_REGION_BAD_top = spare_hub_19 spare_hub_20

spare-check-region-bad:
	@mkdir -p $(SPARE_CHECK_OUT)
	@failed=""; start=$$(date +%s); \
	$(call spare_remove,$(SPARE_CHECK_SLICE)/evb_slice.def,$(SLICE_LEFS),$(SPARE_REGION_BAD_slice),$(SPARE_CHECK_OUT)/slice_region_bad.def,$(SPARE_CHECK_OUT)/slice_remove.log) \
	    || { tail -n 20 $(SPARE_CHECK_OUT)/slice_remove.log; exit 1; }; \
	$(call spare_remove,$(SPARE_CHECK_EVB)/evb_top.def,$(call spare_top_lefs,$(SPARE_CHECK_SLICE)),$(SPARE_REGION_BAD_top),$(SPARE_CHECK_OUT)/top_region_bad.def,$(SPARE_CHECK_OUT)/top_remove.log) \
	    || { tail -n 20 $(SPARE_CHECK_OUT)/top_remove.log; exit 1; }; \
	grep -h '^removed\|^kept' $(SPARE_CHECK_OUT)/slice_remove.log $(SPARE_CHECK_OUT)/top_remove.log; \
	kept_slice=$$(awk '/^removed clusters:/ { print $$NF }' $(SPARE_CHECK_OUT)/slice_remove.log); \
	kept_top=$$(awk '/^removed clusters:/ { print $$NF }' $(SPARE_CHECK_OUT)/top_remove.log); \
	if $(call spare_check,slice,$(SPARE_CHECK_OUT)/slice_region_bad.def,$(SLICE_LEFS),$$kept_slice,$(SPARE_CHECK_OUT)/slice_region_bad.log); then \
	    echo "slice without $(SPARE_REGION_BAD_slice): spare check passed"; failed="$$failed slice"; fi; \
	if $(call spare_check,top,$(SPARE_CHECK_OUT)/top_region_bad.def,$(call spare_top_lefs,$(SPARE_CHECK_SLICE)),$$kept_top,$(SPARE_CHECK_OUT)/top_region_bad.log); then \
	    echo "top without $(SPARE_REGION_BAD_top): spare check passed"; failed="$$failed top"; fi; \
	for level in slice top; do \
	    log=$(SPARE_CHECK_OUT)/$${level}_region_bad.log; \
	    grep '^FAULT\|^spare check\|^Error' $$log | sed "s/^/$$level: /"; \
	    if grep -q 'cannot run\|^Error\|^FAULT cluster count' $$log || ! grep -q '^spare check: FAIL ([0-9]' $$log \
	        || ! grep -q '^FAULT coverage: [1-9]' $$log; then \
	        echo "$$level: spare check failed for another reason"; failed="$$failed $$level"; fi; \
	done; \
	echo "faulty cases: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then exit 1; fi
	@echo "faulty case fails as expected"
