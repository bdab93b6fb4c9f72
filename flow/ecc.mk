# ECC bench on the RTL and on the routed netlists, with errors placed in the SRAM models

include tools/ecc_sim.mk

ECC_DIR ?= build/ecc
ECC_BENCH := tb/ecc_tb.sv
ECC_CASE_DIR := tests/cases/ecc
ECC_PLUSARGS ?= +bit_step=1

ECC_SLICE_NETLIST ?= build/slice/final/evb_slice.v
ECC_TOP_NETLIST ?= build/evb/final/evb_top.v

ECC_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECC_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ECC_CELL_DIR)/sg13g2_udp.v $(ECC_CELL_DIR)/sg13g2_stdcell.v

# File list of design $(1) from files $(2)
define ecc_files
	@for file in $(2) $(ECC_MODELS) $(ECC_BENCH); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(ECC_DIR)/$(1)/files.f
endef

# One run of design $(1) with macros $(2) and more tops $(3). The status
# file holds the simulator's exit code and the run time in ms.
define ecc_run
	@start=$$(date +%s%N); status=0; \
	$(call ecc_simulate,$(ECC_DIR)/$(1)/files.f,$(2),$(3),$(ECC_PLUSARGS)) >$(ECC_DIR)/$(1)/sim.log 2>&1 \
	    || status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" >$(ECC_DIR)/$(1)/status
endef

# A good design exits 0 and the bench says that the check passed
define ecc_expect_pass
	@read status ms <$(ECC_DIR)/$(1)/status; \
	log=$(ECC_DIR)/$(1)/sim.log; \
	grep -h '^placed ' $$log; \
	if [ "$$status" = 0 ] && grep -q '^ECC check passed' $$log; then \
	    echo "ecc-$(1): passed in $$(awk -v ms=$$ms 'BEGIN { printf "%.1f", ms / 1000 }') s"; \
	else \
	    grep -m 10 'BENCH FAIL\|ERROR' $$log; \
	    echo "ecc-$(1): failed with exit code $$status, see $$log"; exit 1; \
	fi
endef

.PHONY: ecc ecc-rtl ecc-netlist ecc-bad

ecc: ecc-rtl ecc-netlist

ecc-rtl:
	rm -rf $(ECC_DIR)/rtl
	mkdir -p $(ECC_DIR)/rtl
	$(call ecc_files,rtl,$(FILES_evb))
	$(call ecc_run,rtl,,)
	$(call ecc_expect_pass,rtl)

# The netlists are copied first, so that a layout saved meanwhile can't mix in
ECC_INPUTS := $(ECC_DIR)/netlist/inputs

ecc-netlist:
	rm -rf $(ECC_DIR)/netlist
	mkdir -p $(ECC_INPUTS)
	cp $(ECC_SLICE_NETLIST) $(ECC_INPUTS)/evb_slice.v
	cp $(ECC_TOP_NETLIST) $(ECC_INPUTS)/evb_top.v
	cd $(ECC_INPUTS) && md5sum evb_slice.v evb_top.v >netlists.md5
	printf 'slice %s\ntop %s\n' $(abspath $(ECC_SLICE_NETLIST)) $(abspath $(ECC_TOP_NETLIST)) >$(ECC_INPUTS)/sources.txt
	$(call ecc_files,netlist,$(ECC_INPUTS)/evb_slice.v $(ECC_INPUTS)/evb_top.v)
	$(call ecc_run,netlist,ECC_NETLIST,)
	$(call ecc_expect_pass,netlist)

# Mutant 2 of the slice's sign-off draw, the RTL with the decoder changed by
# the sed script, whose first line names the file. The run must fail at a
# word whose data bit 6 was flipped in the even half of a reassembly store.
# A run that ends in any other way, a pass included, fails this target.
ECC_MUTANT_SOURCE = $(shell sed -n '1s/^\# *//p' $(ECC_CASE_DIR)/mutant_2.sed)
ECC_MUTANT_FILE = $(ECC_DIR)/mutant_2/src/$(notdir $(ECC_MUTANT_SOURCE))
ECC_MUTANT_MISS := ^BENCH FAIL tx[0-3] word [0-9]*: .*data bit 6 in the even word of slice [0-3]'s reassembly store

ecc-bad:
	rm -rf $(ECC_DIR)/mutant_2
	mkdir -p $(ECC_DIR)/mutant_2/src
	sed -f $(ECC_CASE_DIR)/mutant_2.sed $(ECC_MUTANT_SOURCE) >$(ECC_MUTANT_FILE)
	! cmp -s $(ECC_MUTANT_SOURCE) $(ECC_MUTANT_FILE)
	$(call ecc_files,mutant_2,$(patsubst $(ECC_MUTANT_SOURCE),$(ECC_MUTANT_FILE),$(FILES_evb)) \
	    $(ECC_CASE_DIR)/mutant_2.sv)
	$(call ecc_run,mutant_2,,ecc_mutant_select)
	@read status ms <$(ECC_DIR)/mutant_2/status; \
	log=$(ECC_DIR)/mutant_2/sim.log; \
	if [ "$$status" = 1 ] && grep -q "$(ECC_MUTANT_MISS)" $$log; then \
	    grep -m 4 "$(ECC_MUTANT_MISS)" $$log; \
	    echo "ecc-bad: mutant 2 failed the bench as expected, in $$(awk -v ms=$$ms 'BEGIN { printf "%.1f", ms / 1000 }') s"; \
	else \
	    grep -m 10 'BENCH FAIL\|ERROR' $$log; \
	    echo "ecc-bad: mutant 2 ended with exit code $$status and without the expected miss, see $$log"; exit 1; \
	fi
