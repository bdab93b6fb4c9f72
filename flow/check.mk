# Floorplan and scan check of the placed levels, and of a faulty case that
# must fail, included by the top Makefile

KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(1)_c2_bm_bist.lef
BAD_CASE = tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-slice check-floorplan-evb check-floorplan-bad

check-floorplan: check-floorplan-slice check-floorplan-evb check-floorplan-bad

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level slice --def build/slice/place/evb_slice.def \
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
