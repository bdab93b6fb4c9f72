# GDS comparison of release 1.5's metal-only ECO with release 1.4's top, included by the top Makefile

METAL_GDS_BEFORE ?= build/spare/evb/final/evb_top.gds
METAL_GDS_AFTER ?= build/metal/evb/final/evb_top.gds
METAL_GDS_OUT ?= build/metal/checks
METAL_GDS_FAULTS ?= $(METAL_GDS_OUT)/faults
METAL_GDS_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_GDS_CPUS ?= 12-13
METAL_GDS_TIMEOUT ?= 300
PYTHON_EXE ?= python3

.PHONY: metal-gds-compare metal-gds-compare-bad

# one comparison: $(1) before, $(2) after, $(3) report, $(4) layer map
metal_gds_compare = taskset -c $(METAL_GDS_CPUS) timeout $(METAL_GDS_TIMEOUT) \
	$(PYTHON_EXE) scripts/gds_compare.py $(1) $(2) --top evb_top --layers $(4) --report $(3)

metal-gds-compare:
	@mkdir -p $(METAL_GDS_OUT)
	@start=$$(date +%s); status=0; \
	$(call metal_gds_compare,$(METAL_GDS_BEFORE),$(METAL_GDS_AFTER),$(METAL_GDS_OUT)/gds_compare.txt,$(METAL_GDS_LAYERS)) \
	    || status=$$?; \
	echo "GDS comparison: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Faulty copies of the after-GDS. Each case gives the exit status that the
# comparison must return and a line that its output must hold. The wiring
# case changes fix layers alone and must pass, so a comparison that fails
# every change is caught too.
METAL_GDS_BAD_CASES = fill metal5 via4 base unnamed slice swap dbu missing layermap wiring

METAL_GDS_STATUS_fill = 1
METAL_GDS_EXPECT_fill = ^FAIL instances: 2 instances with base layers differ (1 removed, 1 added; sg13g2_fill_[0-9]* 2)
METAL_GDS_STATUS_metal5 = 1
METAL_GDS_EXPECT_metal5 = ^FAIL held layer Metal5.drawing (67/0): 2 shapes differ
METAL_GDS_STATUS_via4 = 1
METAL_GDS_EXPECT_via4 = ^FAIL held layer Via4.drawing (66/0): 4 shapes differ
METAL_GDS_STATUS_base = 1
METAL_GDS_EXPECT_base = ^FAIL base layer Activ.drawing (1/0): 1 shape differs
METAL_GDS_STATUS_unnamed = 1
METAL_GDS_EXPECT_unnamed = ^FAIL base layer unnamed (250/0): 1 shape differs
METAL_GDS_STATUS_slice = 1
METAL_GDS_EXPECT_slice = ^FAIL cell definition: evb_slice differs on Metal2.drawing (10/0)
METAL_GDS_STATUS_swap = 1
METAL_GDS_EXPECT_swap = ^FAIL cell only in after: sg13g2_fill_1_eco
METAL_GDS_STATUS_dbu = 1
METAL_GDS_EXPECT_dbu = ^FAIL database unit: 0.001 um before, 0.0005 um after
METAL_GDS_STATUS_missing = 2
METAL_GDS_EXPECT_missing = cannot run: .*evb_top_missing.gds: no such file
METAL_GDS_STATUS_layermap = 2
METAL_GDS_EXPECT_layermap = cannot run: layer map .*sg13g2.map
METAL_GDS_STATUS_wiring = 0
METAL_GDS_EXPECT_wiring = ^layers that differ: .*Metal2.drawing (10/0)

# The layer map case is given the kit's EDI map in place of its layer
# properties, and the missing case a copy that is never written
metal_gds_after = $(METAL_GDS_FAULTS)/evb_top_$(1).gds
metal_gds_layers = $(if $(filter layermap,$(1)),$(dir $(METAL_GDS_LAYERS))sg13g2.map,$(METAL_GDS_LAYERS))

# one case: $(1) name
define metal_gds_case
case_start=$$(date +%s); status=0; \
$(call metal_gds_compare,$(METAL_GDS_BEFORE),$(call metal_gds_after,$(1)),$(METAL_GDS_OUT)/gds_compare_$(1).txt,$(call metal_gds_layers,$(1))) \
    >$(METAL_GDS_OUT)/gds_compare_$(1).log 2>&1 || status=$$?; \
line=$$(grep -m 1 '$(METAL_GDS_EXPECT_$(1))' $(METAL_GDS_OUT)/gds_compare_$(1).log); \
if [ $$status = $(METAL_GDS_STATUS_$(1)) ] && [ -n "$$line" ]; then \
    echo "$(1): exit $$status as expected, $$(( $$(date +%s) - case_start )) s: $$line"; \
else \
    echo "$(1): exit $$status, expected $(METAL_GDS_STATUS_$(1)) and a line '$(METAL_GDS_EXPECT_$(1))'"; \
    grep '^FAIL\|cannot run' $(METAL_GDS_OUT)/gds_compare_$(1).log | sed 's/^/    /'; \
    failed="$$failed $(1)"; \
fi;
endef

metal-gds-compare-bad:
	@mkdir -p $(METAL_GDS_FAULTS)
	@rm -f $(call metal_gds_after,missing)
	@start=$$(date +%s); \
	taskset -c $(METAL_GDS_CPUS) timeout $(METAL_GDS_TIMEOUT) $(PYTHON_EXE) scripts/gds_fault.py $(METAL_GDS_AFTER) \
	    --top evb_top --out $(METAL_GDS_FAULTS) >$(METAL_GDS_OUT)/gds_fault.log 2>&1 \
	    || { cat $(METAL_GDS_OUT)/gds_fault.log; exit 1; }; \
	sed 's/ -> .*//' $(METAL_GDS_OUT)/gds_fault.log; \
	echo "faulty copies: $$(( $$(date +%s) - start )) s"
	@failed=""; start=$$(date +%s); \
	$(foreach case,$(METAL_GDS_BAD_CASES),$(call metal_gds_case,$(case))) \
	echo "faulty cases: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "faulty cases that did not fail as expected:$$failed"; exit 1; fi
	@echo "every faulty case fails as expected"
