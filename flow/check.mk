# Floorplan and scan check of the placed levels, and of a faulty case that
# must fail, included by the top Makefile

KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(1)_c2_bm_bist.lef
BAD_CASE = tests/cases/floorplan_bad

OLD_OUTLINE = tests/cases/floorplan_old_outline

.PHONY: check-floorplan check-floorplan-plan check-floorplan-slice check-floorplan-evb check-floorplan-bad \
	check-floorplan-old-outline

check-floorplan: check-floorplan-plan check-floorplan-slice check-floorplan-evb check-floorplan-bad \
	check-floorplan-old-outline

# The outline as planned: standard-cell utilization of the slice's placeable
# area, strap pitches, die area and shape
check-floorplan-plan:
	python3 scripts/check_floorplan.py --level plan --outline flow/outline.mk \
	    --lef $(call SRAM_LEF,256x64) $(call SRAM_LEF,256x32)

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level slice --def build/slice/place/evb_slice.def \
	    $(if $(wildcard build/slice/final/evb_slice.def),--routed-def build/slice/final/evb_slice.def) \
	    --outline flow/outline.mk --config flow/slice/config.mk \
	    --lef $(KIT_LEF) $(call SRAM_LEF,256x64) $(call SRAM_LEF,256x32)

check-floorplan-evb:
	python3 scripts/check_floorplan.py --level evb --def build/evb/place/evb_top.def \
	    --outline flow/outline.mk --config flow/evb/config.mk \
	    --lef $(KIT_LEF) $(call SRAM_LEF,256x48) build/slice/final/evb_slice.lef

# The faulty case must fail, and on exactly the items it was built to break
check-floorplan-bad:
	python3 scripts/check_floorplan.py --level slice --def $(BAD_CASE)/evb_slice.def \
	    --outline $(BAD_CASE)/outline.mk --config $(BAD_CASE)/config.mk --pending /dev/null \
	    --lef $(KIT_LEF) $(call SRAM_LEF,256x64) $(call SRAM_LEF,256x32) \
	    >build/floorplan_bad.log; status=$$?; \
	grep '^FAIL' build/floorplan_bad.log | sed 's/^FAIL  \([^:]*\):.*/\1/' | sort >build/floorplan_bad.failed; \
	if [ $$status -ne 1 ]; then echo "faulty case: exit $$status, want 1"; exit 1; fi; \
	if ! sort $(BAD_CASE)/expected_failures | diff - build/floorplan_bad.failed; then \
	    echo "faulty case failed on other items than expected"; exit 1; fi; \
	echo "faulty case fails as expected on $$(wc -l <build/floorplan_bad.failed) items"

# An outline sized the old way, with the SRAMs counted into the 62%, must
# fail the plan check on its utilization and its die area
check-floorplan-old-outline:
	python3 scripts/check_floorplan.py --level plan --outline $(OLD_OUTLINE)/outline.mk --pending /dev/null \
	    --lef $(call SRAM_LEF,256x64) $(call SRAM_LEF,256x32) \
	    >build/floorplan_old_outline.log; status=$$?; \
	grep '^FAIL' build/floorplan_old_outline.log | sed 's/^FAIL  \([^:]*\):.*/\1/' | sort >build/floorplan_old_outline.failed; \
	if [ $$status -ne 1 ]; then echo "old outline: exit $$status, want 1"; exit 1; fi; \
	if ! sort $(OLD_OUTLINE)/expected_failures | diff - build/floorplan_old_outline.failed; then \
	    echo "old outline failed on other items than expected"; exit 1; fi; \
	echo "old outline fails as expected on $$(wc -l <build/floorplan_old_outline.failed) items"
