# Memory BIST on the RTL and on the routed netlists, with faults placed in the SRAM models

include tools/bist_sim.mk

BIST_DIR ?= build/bist
BIST_BENCH := tb/bist_tb.sv
BIST_CASE_DIR := tests/cases/bist
BIST_JOBS ?= 3
BIST_PENDING ?= signoff/pending

BIST_SLICE_NETLIST ?= build/slice/final/evb_slice.v
BIST_TOP_NETLIST ?= build/evb/final/evb_top.v

BIST_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BIST_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BIST_CELL_DIR)/sg13g2_udp.v $(BIST_CELL_DIR)/sg13g2_stdcell.v

# Runs named design/case from the case table: the faults on the RTL and the
# netlists, and the listed misses with every mutant run
BIST_CASES ?= $(BIST_CASE_DIR)/cases.txt
bist_runs = $(shell awk '!/^\#/ && NF { n = split($$3, designs, ","); \
	for (i = 1; i <= n; i++) { design = designs[i]; if ($(1)) print design "/" $$1 } }' $(BIST_CASES))
BIST_FAULT_RUNS = $(call bist_runs,design !~ /^mutant_/ && $$2 != "missed")
BIST_MISS_RUNS = $(call bist_runs,design ~ /^mutant_/ || $$2 == "missed")
BIST_MUTANTS = $(sort $(filter mutant_%,$(foreach run,$(BIST_MISS_RUNS),$(firstword $(subst /, ,$(run))))))

bist_args = $(shell awk -v name=$(1) '$$1 == name { printf "+bist_case=%s +fault=%s", $$1, $$4; \
	if ($$5 != "-") printf " +site=%s", $$5; if ($$6 != "-") printf " +row=%s", $$6; \
	if ($$7 != "-") printf " +bit=%s", $$7; if ($$8 != "-") printf " +value=%s", $$8; \
	if ($$9 != "-") printf " +other_row=%s", $$9; for (i = 10; i <= NF; i++) printf " %s", $$i }' $(BIST_CASES))

BIST_DEFINES_netlist := BIST_NETLIST
BIST_TOPS_mutant_104 := bist_mutant_select

# File list of design $(1) from files $(2)
define bist_files
	mkdir -p $(BIST_DIR)/$(1)
	@for file in $(2) $(BIST_MODELS) $(BIST_BENCH); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(BIST_DIR)/$(1)/files.f
endef

.PHONY: bist-files-rtl bist-files-netlist bist-files-mutants

bist-files-rtl:
	$(call bist_files,rtl,$(FILES_evb))

# The netlists are copied first, so that a layout saved meanwhile can't mix in
BIST_INPUTS := $(BIST_DIR)/netlist/inputs

bist-files-netlist:
	rm -rf $(BIST_INPUTS)
	mkdir -p $(BIST_INPUTS)
	cp $(BIST_SLICE_NETLIST) $(BIST_INPUTS)/evb_slice.v
	cp $(BIST_TOP_NETLIST) $(BIST_INPUTS)/evb_top.v
	cd $(BIST_INPUTS) && md5sum evb_slice.v evb_top.v >netlists.md5
	printf 'slice %s\ntop %s\n' $(abspath $(BIST_SLICE_NETLIST)) $(abspath $(BIST_TOP_NETLIST)) >$(BIST_INPUTS)/sources.txt
	$(call bist_files,netlist,$(BIST_INPUTS)/evb_slice.v $(BIST_INPUTS)/evb_top.v)

# Each mutant is the RTL with one file changed by its sed script, whose
# first line names the file. A mutant's .sv file, if any, is added as a top.
bist_mutant_source = $(shell sed -n '1s/^\# *//p' $(BIST_CASE_DIR)/$(1).sed)
bist_mutant_file = $(BIST_DIR)/$(1)/src/$(notdir $(call bist_mutant_source,$(1)))

bist-files-mutants:
	$(foreach mutant,$(BIST_MUTANTS),$(call bist_mutant,$(mutant)))

define bist_mutant
	rm -rf $(BIST_DIR)/$(1)/src
	mkdir -p $(BIST_DIR)/$(1)/src
	sed -f $(BIST_CASE_DIR)/$(1).sed $(call bist_mutant_source,$(1)) >$(call bist_mutant_file,$(1))
	! cmp -s $(call bist_mutant_source,$(1)) $(call bist_mutant_file,$(1))
	$(call bist_files,$(1),$(patsubst $(call bist_mutant_source,$(1)),$(call bist_mutant_file,$(1)),$(FILES_evb)) \
	    $(wildcard $(BIST_CASE_DIR)/$(1).sv))

endef

# One run, design and case from the stem; the status file holds the
# simulator's exit code and the run time in ms
$(BIST_DIR)/%/status:
	@design=$(firstword $(subst /, ,$*)); test -f $(BIST_DIR)/$$design/files.f || exit 1
	@mkdir -p $(@D)
	@start=$$(date +%s%N); status=0; \
	$(call bist_simulate,$(BIST_DIR)/$(firstword $(subst /, ,$*))/files.f,$(BIST_DEFINES_$(firstword $(subst /, ,$*))),$(BIST_TOPS_$(firstword $(subst /, ,$*))),$(call bist_args,$(lastword $(subst /, ,$*)))) \
	    >$(@D)/sim.log 2>&1 || status=$$?; \
	echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" >$@

# Verdict of runs $(2), written to $(BIST_DIR)/$(1).txt: a clean run passes,
# a fault is caught in its own macro, and a mutant misses its fault. A run
# that ends otherwise is a listed miss while signoff/pending names it, and a
# listed run that passes fails, so that its row is taken out.
define bist_check
	@failed=0; \
	printf '%-10s %-26s %-7s %5s %9s %7s  %s\n' design case expect edge result seconds verdict >$(BIST_DIR)/$(1).txt; \
	for run in $(2); do \
	    name=$${run#*/}; \
	    log=$(BIST_DIR)/$$run/sim.log; \
	    expect=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(BIST_CASES)); \
	    status=none; ms=0; test -f $(BIST_DIR)/$$run/status && read status ms <$(BIST_DIR)/$$run/status; \
	    edge=$$(sed -n 's/^bist_done rose at edge \([0-9]*\) .*/\1/p' $$log 2>/dev/null); \
	    result=$$(sed -n 's/.* BIST_RESULT \([0-9a-fxz]*\)$$/\1/p' $$log 2>/dev/null); \
	    verdict=WRONG; \
	    case $$expect in \
	    pass) test "$$status" = 0 && grep -q '^BIST check passed' $$log && verdict=passed ;; \
	    caught) test "$$status" = 0 && grep -q '^fault caught' $$log && grep -q '^BIST check passed' $$log \
	        && verdict=caught ;; \
	    missed) test "$$status" = 1 && grep -q '^BENCH FAIL fault missed' $$log && verdict=missed ;; \
	    esac; \
	    listed=$$(grep -c "^bist\.$${run%%/*}\.$$name " $(BIST_PENDING) 2>/dev/null); \
	    if [ $$verdict = WRONG ] && [ "$$listed" = 1 ]; then verdict=listed; \
	    elif [ $$verdict != WRONG ] && [ "$$listed" = 1 ]; then verdict=STALE; fi; \
	    case $$verdict in WRONG|STALE) failed=$$((failed + 1)) ;; esac; \
	    printf '%-10s %-26s %-7s %5s %9s %7s  %s\n' $${run%%/*} $$name $$expect "$${edge:--}" "$${result:--}" \
	        $$(awk -v ms=$$ms 'BEGIN { printf "%.1f", ms / 1000 }') $$verdict >>$(BIST_DIR)/$(1).txt; \
	done; \
	cat $(BIST_DIR)/$(1).txt; \
	if [ $$failed -ne 0 ]; then echo "$(1): $$failed runs ended otherwise than expected or listed"; exit 1; fi; \
	echo "$(1): every run ended as expected"
endef

# $(1) target name, $(2) runs
define bist_target
	@rm -rf $(foreach run,$(2),$(BIST_DIR)/$(run))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(BIST_JOBS) $(foreach run,$(2),$(BIST_DIR)/$(run)/status); \
	echo "$(1): $(words $(2)) runs in $$(( $$(date +%s) - start )) s"
	$(call bist_check,$(1),$(2))
endef

.PHONY: bist bist-rtl bist-netlist bist-faults bist-misses

bist: bist-rtl bist-netlist bist-faults bist-misses

bist-rtl: bist-files-rtl
	$(call bist_target,bist-rtl,rtl/clean)

bist-netlist: bist-files-netlist
	$(call bist_target,bist-netlist,netlist/clean)

# Every fault must be caught, and the clean runs must pass
bist-faults: bist-files-rtl bist-files-netlist
	$(call bist_target,bist-faults,$(BIST_FAULT_RUNS))

# The two surviving BIST mutants of the sign-off draw, each against a fault
# that the RTL catches
bist-misses: bist-files-rtl bist-files-netlist bist-files-mutants
	$(call bist_target,bist-misses,$(BIST_MISS_RUNS))
