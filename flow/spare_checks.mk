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

# Release 1.5 rewires spares of the hub into the register port by metal alone.
# The top is checked against the edit table and the spares budget, on release
# 1.4's slice LEF.
METAL_SPARE_DEF ?= build/metal/evb/final/evb_top.def
METAL_SPARE_BEFORE ?= $(SPARE_CHECK_EVB)/evb_top.def
METAL_SPARE_EDITS ?= eco/metal/edits.csv
METAL_SPARE_BUDGET ?= eco/metal/budget.csv
METAL_SPARE_OUT ?= build/metal/checks
metal_spare_lefs = $(call spare_top_lefs,$(SPARE_CHECK_SLICE))

.PHONY: metal-spare-check metal-spare-check-table metal-spare-check-bad

# Spares that a fix cannot take on release 1.4's top (make metal-probe)
METAL_SPARE_UNUSABLE ?= eco/metal/unusable.txt

# one run with a table: $(1) DEF, $(2) table, $(3) log, $(4) budget if not
# the release's, $(5) list of unusable spares if not the release's
metal_spare_check = SPARE_EDITS=$(2) SPARE_BUDGET=$(if $(4),$(4),$(METAL_SPARE_BUDGET)) \
	SPARE_UNUSABLE=$(if $(5),$(5),$(METAL_SPARE_UNUSABLE)) \
	$(call spare_check,top,$(1),$(metal_spare_lefs),$(SPARE_CLUSTERS_top),$(3))

# one run with the edit table, printed: $(1) DEF, $(2) log
metal_spare_report = start=$$(date +%s); status=0; \
	$(call metal_spare_check,$(1),$(METAL_SPARE_EDITS),$(2)) || status=1; \
	grep -v '^\[INFO\|generated-by' $(2); \
	echo "spare check of $(1): $$(( $$(date +%s) - start )) s"; \
	exit $$status

# one copy of release 1.4's top with a table's connections: $(1) table, $(2) copy, $(3) log
metal_spare_apply = SPARE_DEF=$(METAL_SPARE_BEFORE) SPARE_LEFS="$(metal_spare_lefs)" SPARE_EDITS=$(1) SPARE_EDITS_OUT=$(2) \
	$(SPARE_CHECK_PIN) timeout $(SPARE_CHECK_TIMEOUT) $(PNR_EXE) -exit scripts/metal_table_apply.tcl >$(3) 2>&1 \
	|| { tail -n 20 $(3); echo "$(1) does not apply to $(METAL_SPARE_BEFORE)"; exit 1; }; \
	grep '^connected' $(3)

metal-spare-check:
	@mkdir -p $(METAL_SPARE_OUT)
	@$(call metal_spare_report,$(METAL_SPARE_DEF),$(METAL_SPARE_OUT)/top.log)

# Release 1.4's top with the table's connections made and its wires left as
# they were. The check reads connectivity alone, so this copy must pass.
metal-spare-check-table:
	@mkdir -p $(METAL_SPARE_OUT)
	@$(call metal_spare_apply,$(METAL_SPARE_EDITS),$(METAL_SPARE_OUT)/evb_top_table.def,$(METAL_SPARE_OUT)/table_apply.log)
	@$(call metal_spare_report,$(METAL_SPARE_OUT)/evb_top_table.def,$(METAL_SPARE_OUT)/table.log)

# Faulty cases, each failing on faults of its own and none other:
#   unwired   release 1.4's top, whose spares are still tied and open and
#             whose release pins are on their old nets
#   spent     a copy that also takes the last nand2_1 of spare_hub_7, which
#             is then over its budget and covers nothing
#   unparsed  a table with rows that cannot be read or do not fit the design
#   budget    the table with a budget of broken rows and no row max
#   unread    a list of spares that a fix cannot take, with a line that
#             does not read
# Unparsed, budget and unread must stop as unable to run, with a FAULT line
# for each row.
METAL_SPENT_ROWS = spare_hub_7_nand3,A,spare_hub_7_lo4_out,net9876 \
	spare_hub_7_nand3,B,spare_hub_7_lo4_out,net9876 spare_hub_7_nand3,Y,,metal_spent_nand_n
METAL_UNPARSED_ROWS = spare_hub_7_nand3,A,spare_hub_7_lo4_out \
	spare_hub_21_nand0,A,spare_hub_21_lo0_out,net9876 spare_hub_7_nand3,C,spare_hub_7_lo4_out,net9876 \
	spare_hub_7_nand3,Y,, spare_hub_7_nand3,B,spare_hub_7_lo4_out,spare_hub_7_lo4_out
METAL_BUDGET_ROWS = 7,1,1,1,1,1,1,1 21,0,0,0,0,0,0,0 6,x,0,0,0,0,0,0 8,0

metal-spare-check-bad:
	@mkdir -p $(METAL_SPARE_OUT)
	@start=$$(date +%s); \
	{ cat $(METAL_SPARE_EDITS); printf '%s\n' $(METAL_SPENT_ROWS); } >$(METAL_SPARE_OUT)/edits_spent.csv; \
	{ cat $(METAL_SPARE_EDITS); printf '%s\n' $(METAL_UNPARSED_ROWS); sed -n '3p' $(METAL_SPARE_EDITS); } \
	    >$(METAL_SPARE_OUT)/edits_unparsed.csv; \
	{ cat $(METAL_SPARE_UNUSABLE); echo "spare_hub_7_oai1 Y closed"; } >$(METAL_SPARE_OUT)/unusable_unread.txt; \
	{ grep -v '^max,' $(METAL_SPARE_BUDGET); printf '%s\n' $(METAL_BUDGET_ROWS); } >$(METAL_SPARE_OUT)/budget_broken.csv; \
	$(call metal_spare_apply,$(METAL_SPARE_OUT)/edits_spent.csv,$(METAL_SPARE_OUT)/evb_top_spent.def,$(METAL_SPARE_OUT)/spent_apply.log); \
	failed=""; \
	$(call metal_spare_apply,$(METAL_SPARE_EDITS),$(METAL_SPARE_OUT)/evb_top_table.def,$(METAL_SPARE_OUT)/table_apply.log); \
	for name in unwired spent unparsed budget unread; do \
	    def=$(METAL_SPARE_BEFORE); table=$(METAL_SPARE_EDITS); budget=$(METAL_SPARE_BUDGET); unusable=$(METAL_SPARE_UNUSABLE); \
	    case $$name in \
	        spent) def=$(METAL_SPARE_OUT)/evb_top_spent.def; table=$(METAL_SPARE_OUT)/edits_spent.csv ;; \
	        unparsed) table=$(METAL_SPARE_OUT)/edits_unparsed.csv ;; \
	        budget) budget=$(METAL_SPARE_OUT)/budget_broken.csv ;; \
	        unread) def=$(METAL_SPARE_OUT)/evb_top_table.def; unusable=$(METAL_SPARE_OUT)/unusable_unread.txt ;; \
	    esac; \
	    if $(call metal_spare_check,$$def,$$table,$(METAL_SPARE_OUT)/$$name.log,$$budget,$$unusable); then \
	        echo "$$name: spare check passed"; failed="$$failed $$name"; fi; \
	    log=$(METAL_SPARE_OUT)/$$name.log; \
	    grep '^FAULT' $$log | head -n 8 | sed "s/^/$$name: /"; \
	    more=$$(( $$(grep -c '^FAULT' $$log) - 8 )); \
	    if [ $$more -gt 0 ]; then echo "$$name: $$more more FAULT lines"; fi; \
	    grep '^edit table: \|^spare check\|^Error' $$log | sed "s/^/$$name: /"; \
	done; \
	expect() { grep -q "$$2" $(METAL_SPARE_OUT)/$$1.log || { echo "$$1: no line matches '$$2'"; failed="$$failed $$1"; }; }; \
	refuse() { if grep "$$2" $(METAL_SPARE_OUT)/$$1.log | head -n 1 | grep .; then \
	    echo "$$1: failed for another reason as well"; failed="$$failed $$1"; fi; }; \
	expect unwired '^spare check: FAIL ([0-9]'; \
	first=$$(awk -F, '/^spare/ && $$3 != "" {print $$1 "/" $$2 " is on " $$3; exit}' $(METAL_SPARE_EDITS)); \
	expect unwired "^FAULT edit: spare pin $$first"; \
	expect unwired '^FAULT edit: release pin _21532_/B1 is on _06056_'; \
	expect unwired '^edit table: 0 of '; \
	refuse unwired '^Error\|cannot run\|^FAULT [^e]'; \
	expect spent '^spare check: FAIL (4 faults)'; \
	expect spent '^FAULT cluster spare_hub_7 keeps no sg13g2_nand2_1'; \
	expect spent '^FAULT coverage: [1-9]'; \
	expect spent '^FAULT budget: spare_hub_7 uses 4 sg13g2_nand2_1 where the budget gives 3'; \
	expect spent "^FAULT budget: spare_hub_7 uses 4 sg13g2_nand2_1, more than the budget's max of 3"; \
	refuse spent '^Error\|cannot run\|^FAULT edit'; \
	expect unparsed '^spare check: FAIL (cannot run)'; \
	expect unparsed '^FAULT .* has 3 fields, not 4'; \
	expect unparsed '^FAULT .* names the cell spare_hub_21_nand0'; \
	expect unparsed '^FAULT .* names the pin C'; \
	expect unparsed '^FAULT .* leaves the cell, the pin or net_after empty'; \
	expect unparsed '^FAULT .* keeps spare_hub_7_nand3/B on spare_hub_7_lo4_out'; \
	again=$$(sed -n '3p' $(METAL_SPARE_EDITS) | cut -d, -f1,2 | tr , /); \
	expect unparsed "^FAULT .* lists $$again a second time"; \
	refuse unparsed '^Error'; \
	expect budget '^spare check: FAIL (cannot run)'; \
	expect budget '^FAULT .* gives spare_hub_7 a second time'; \
	expect budget '^FAULT .* names the cluster 21'; \
	expect budget "^FAULT .* gives 'x' for sg13g2_inv_2, not a count"; \
	expect budget '^FAULT .* has 2 fields, not 8'; \
	expect budget '^FAULT .* has no row max'; \
	refuse budget '^Error\|^FAULT .*edits'; \
	expect unread '^spare check: FAIL (cannot run)'; \
	expect unread "^FAULT .*unusable_unread.txt line [0-9]* is not 'CELL PIN shut|tie'"; \
	echo "faulty cases: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "faulty cases that did not fail as expected:$$failed"; exit 1; fi
	@echo "faulty cases fail as expected"
