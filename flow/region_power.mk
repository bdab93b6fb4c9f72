# Power groups of release 1.1's slice and release 1.3's in one bench window,
# included by the top Makefile

REGION_POWER_DIR ?= build/region/power
REGION_POWER_THREADS ?= 3
REGION_POWER_CPUS ?= 0-$(shell expr $(REGION_POWER_THREADS) - 1)
REGION_POWER_TIMEOUT_S ?= 900

# The two layouts, and the sign-off runs whose power_mw is set beside ours
# where they read the same DEF
REGION_POWER_LAYOUTS := release11 release13
REGION_POWER_FROM_release11 ?= build/slice/final
REGION_POWER_FROM_release13 ?= build/region/slice/final
REGION_POWER_SIGNOFF_release11 ?= build/signoff/slice/report.json
REGION_POWER_SIGNOFF_release13 ?= build/signoff/slice_region/report.json

# Each layout's own typical extraction; sign-off's, from its parasitics
# folder, can be given instead to compare like with like
REGION_POWER_SPEF_release11 ?= $(REGION_POWER_FROM_release11)/evb_slice_typ.spef
REGION_POWER_SPEF_release13 ?= $(REGION_POWER_FROM_release13)/evb_slice_typ.spef

# Sign-off's power window: the virus run's steady window, slice 0, typical corner
REGION_POWER_RUN := +test=virus
REGION_POWER_SCOPE := evb_tb/dut/u_slice0
REGION_POWER_SDC := constraints/slice_func.sdc
REGION_POWER_OUTPUT_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' constraints/slice_ports.sdc)

# The router's repair names each hold buffer that it inserts hold<N>
REGION_POWER_HOLD_NAMES ?= ^hold[0-9]+$$

# The router's own timer gives the flip-flops about a tenth less internal
# power than OpenROAD, which sign-off runs: 91.5 mW against sign-off's
# 101.9 mW on release 1.1's slice (commit a11e065) with sign-off's own
# parasitics. The groups are therefore taken in OpenROAD.
REGION_POWER_TIMER ?= openroad

REGION_POWER_SRAMS := 256x64 256x32
REGION_POWER_LIBERTY := $(REGION_POWER_DIR)/liberty
REGION_POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(REGION_POWER_SRAMS),$(REGION_POWER_LIBERTY)/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
REGION_POWER_WINDOW := $(REGION_POWER_DIR)/window

# The simulator's runs and the timer take these cores, and a run that
# hangs is stopped
REGION_POWER_TARGETS := slice-power-groups slice-power-groups-bad
$(REGION_POWER_TARGETS): POWER_PIN = timeout $(REGION_POWER_TIMEOUT_S) taskset -c $(REGION_POWER_CPUS)
$(REGION_POWER_TARGETS): POWER_SIM_THREADS = $(REGION_POWER_THREADS)

.PHONY: $(REGION_POWER_TARGETS)

# one run of the script: $(1) layout folder, $(2) activity, $(3) constraints,
# $(4) output prefix, $(5) log, $(6) window file
region_power_groups = POWER_GROUPS_THREADS=$(REGION_POWER_THREADS) POWER_GROUPS_OUT=$(4) \
	POWER_GROUPS_LEFS="$(SLICE_LEFS)" POWER_GROUPS_LIBS="$(REGION_POWER_LIBS)" \
	POWER_GROUPS_DEF=$(1)/evb_slice.def POWER_GROUPS_SPEF=$(1)/evb_slice_typ.spef \
	POWER_GROUPS_ACTIVITY=$(2) POWER_GROUPS_SDC=$(3) POWER_GROUPS_SCOPE=$(REGION_POWER_SCOPE) \
	POWER_GROUPS_WINDOW_NS=$$(cut -d' ' -f3 $(6)) \
	POWER_GROUPS_OUTPUT_LOAD=$(REGION_POWER_OUTPUT_LOAD) POWER_GROUPS_MIN_MATCHED_PCT=100 \
	POWER_GROUPS_HOLD_NAMES='$(REGION_POWER_HOLD_NAMES)' \
	$(POWER_PIN) $(REGION_POWER_TIMER) -no_splash -threads $(REGION_POWER_THREADS) \
	-exit scripts/slice_power_groups.tcl >$(5) 2>&1

# Layout files, copied first so that a layout saved meanwhile can't mix in,
# and the file list of the bench with the slice as this netlist: $(1) layout
define region_power_inputs
	@for file in $(addprefix $(REGION_POWER_FROM_$(1))/,evb_slice.def evb_slice.v) $(REGION_POWER_SPEF_$(1)); do \
	    test -s $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	@rm -rf $(REGION_POWER_DIR)/$(1)
	@mkdir -p $(REGION_POWER_DIR)/$(1)/inputs
	cp $(addprefix $(REGION_POWER_FROM_$(1))/,evb_slice.def evb_slice.v) $(REGION_POWER_DIR)/$(1)/inputs/
	cp $(REGION_POWER_SPEF_$(1)) $(REGION_POWER_DIR)/$(1)/inputs/evb_slice_typ.spef
	@cd $(REGION_POWER_DIR)/$(1)/inputs && sha256sum evb_slice.def evb_slice.v evb_slice_typ.spef >sha256.txt
	@echo "$(REGION_POWER_FROM_$(1))" >$(REGION_POWER_DIR)/$(1)/inputs/source.txt
	@echo "$(REGION_POWER_SPEF_$(1))" >$(REGION_POWER_DIR)/$(1)/inputs/parasitics.txt
	@for file in $(filter-out rtl/evb_slice.sv,$(POWER_SIM_FILES)) $(REGION_POWER_DIR)/$(1)/inputs/evb_slice.v; do \
	    echo $$file; done >$(REGION_POWER_DIR)/$(1)/files.f

endef

# The netlist run over the window, which must print the window of the RTL
# run, then the script: $(1) layout
define region_power_layout
	@began=$$(date +%s); \
	$(call power_window_sim,$(REGION_POWER_DIR)/$(1)/files.f,$(REGION_POWER_RUN),$(REGION_POWER_WINDOW)/window.txt,$(REGION_POWER_DIR)/$(1)/activity.saif,$(REGION_POWER_DIR)/$(1)/activity.log); \
	window=$$(awk '$$1 == "FIGURE" && $$2 == "steady_start_ns" { start = $$3 } $$1 == "FIGURE" && $$2 == "steady_end_ns" { end = $$3 } \
	    END { if (start != "" && end != "") printf "%.3f %.3f", start, end }' $(REGION_POWER_DIR)/$(1)/activity.log); \
	if [ "$$window" != "$$(cut -d' ' -f1-2 $(REGION_POWER_WINDOW)/window.txt)" ]; then \
	    echo "$(1): the netlist run's window ($$window) is not the RTL run's"; exit 1; fi; \
	echo "$(1): netlist run over the window in $$(( $$(date +%s) - began )) s"
	@start=$$(date +%s); \
	$(call region_power_groups,$(REGION_POWER_DIR)/$(1)/inputs,$(REGION_POWER_DIR)/$(1)/activity.saif,$(REGION_POWER_SDC),$(REGION_POWER_DIR)/$(1)/groups,$(REGION_POWER_DIR)/$(1)/groups.log,$(REGION_POWER_WINDOW)/window.txt) \
	    || { grep -v '^\[INFO\|generated-by' $(REGION_POWER_DIR)/$(1)/groups.log | tail -n 20; echo "$(1): the power groups failed"; exit 1; }; \
	grep '^activity:' $(REGION_POWER_DIR)/$(1)/groups.log; \
	echo "$(1): power groups in $$(( $$(date +%s) - start )) s"

endef

# Sign-off's power_mw of a layout, or - where its run read another DEF:
# $(1) layout
region_power_signoff = python3 -c 'import json, sys; \
	report = json.load(open(sys.argv[1])) if sys.argv[1] else {}; \
	same = sys.argv[2] in report.get("inputs", {}).values(); \
	print(report["figures"]["power_mw"] if same and "power_mw" in report.get("figures", {}) else "-")' \
	"$(wildcard $(REGION_POWER_SIGNOFF_$(1)))" \
	$$(awk '$$2 == "evb_slice.def" { print $$1 }' $(REGION_POWER_DIR)/$(1)/inputs/sha256.txt)

REGION_POWER_ROWS := clock_mw sequential_mw combinational_mw macro_mw total_mw internal_mw switching_mw leakage_mw \
	clock_tree_buffers clock_tree_buffer_mw clock_gates clock_gate_mw hold_buffers hold_buffer_mw \
	standard_cells cell_area_um2

slice-power-groups:
	@test -n "$(REGION_POWER_OUTPUT_LOAD)" || { echo "no output load in constraints/slice_ports.sdc"; exit 1; }
	@rm -rf $(REGION_POWER_LIBERTY) $(REGION_POWER_WINDOW) $(REGION_POWER_DIR)/table.txt
	@mkdir -p $(REGION_POWER_LIBERTY) $(REGION_POWER_WINDOW)
	$(foreach layout,$(REGION_POWER_LAYOUTS),$(call region_power_inputs,$(layout)))
# The timer carries activity across no clock-to-output arc, so the SRAMs'
# read data would count as idle. The copies read that arc as combinational;
# they serve the power alone.
	@for m in $(REGION_POWER_SRAMS); do \
	    lib=RM_IHPSG13_1P_$${m}_c2_bm_bist_typ_1p20V_25C.lib; \
	    sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $(SRAM_VIEWS)/lib/$$lib \
	        >$(REGION_POWER_LIBERTY)/$$lib; \
	    changed=$$(diff $(SRAM_VIEWS)/lib/$$lib $(REGION_POWER_LIBERTY)/$$lib | grep -c '^>'); \
	    [ "$$changed" = 1 ] || { echo "$$lib: $$changed read arcs changed, one expected"; exit 1; }; \
	done
	@for file in $(POWER_SIM_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(REGION_POWER_WINDOW)/files.f
	@start=$$(date +%s); \
	$(POWER_PIN) $(call power_bench_sim,$(REGION_POWER_WINDOW)/files.f,$(REGION_POWER_RUN)) \
	    >$(REGION_POWER_WINDOW)/bench.log 2>&1 || { tail -n 20 $(REGION_POWER_WINDOW)/bench.log; echo "the bench failed"; exit 1; }; \
	python3 scripts/power_runs.py window $(REGION_POWER_WINDOW)/bench.log >$(REGION_POWER_WINDOW)/window.txt; \
	echo "steady window $$(cat $(REGION_POWER_WINDOW)/window.txt) ns, RTL run in $$(( $$(date +%s) - start )) s"
	$(foreach layout,$(REGION_POWER_LAYOUTS),$(call region_power_layout,$(layout)))
	@{ read start end length <$(REGION_POWER_WINDOW)/window.txt; \
	echo "Power of the slice (u_slice0) in the virus run's steady window, $$start to $$end ns, typical corner"; \
	$(foreach layout,$(REGION_POWER_LAYOUTS),echo "$(layout): $$(cat $(REGION_POWER_DIR)/$(layout)/inputs/source.txt)/evb_slice.def, sha256 $$(awk '$$2 == "evb_slice.def" { print substr($$1, 1, 12) }' $(REGION_POWER_DIR)/$(layout)/inputs/sha256.txt), parasitics $$(cat $(REGION_POWER_DIR)/$(layout)/inputs/parasitics.txt)";) \
	echo; \
	printf '%-22s %12s %12s %12s\n' figure $(REGION_POWER_LAYOUTS) change; \
	for row in $(REGION_POWER_ROWS); do \
	    awk -v row=$$row 'FNR == 1 { file++ } $$1 == row { value[file] = $$2 } \
	        END { if (!(1 in value) || !(2 in value)) exit 1; \
	              format = row ~ /_mw$$/ ? "%-22s %12.3f %12.3f %+12.3f\n" : "%-22s %12.0f %12.0f %+12.0f\n"; \
	              printf format, row, value[1], value[2], value[2] - value[1] }' \
	        $(foreach layout,$(REGION_POWER_LAYOUTS),$(REGION_POWER_DIR)/$(layout)/groups.txt) \
	        || { echo "$$row is missing from the script's figures"; exit 1; }; \
	done; \
	echo; \
	$(foreach layout,$(REGION_POWER_LAYOUTS),\
	    signoff=$$($(call region_power_signoff,$(layout))) || exit 1; \
	    awk -v layout=$(layout) -v signoff=$$signoff '$$1 == "total_mw" { \
	        if (signoff == "-") print layout ": no sign-off run of this DEF to compare with"; \
	        else printf "%s: script total %.3f mW, sign-off power_mw %.3f mW, difference %+.3f mW (%+.2f %%)\n", \
	            layout, $$2, signoff, $$2 - signoff, 100 * ($$2 - signoff) / signoff }' \
	        $(REGION_POWER_DIR)/$(layout)/groups.txt;) } >$(REGION_POWER_DIR)/table.txt.tmp
	@mv $(REGION_POWER_DIR)/table.txt.tmp $(REGION_POWER_DIR)/table.txt
	@cat $(REGION_POWER_DIR)/table.txt

# Faulty inputs must fail, each for its own reason: no activity file, an
# activity file cut short, a window that is not the activity's, and
# constraints with no clock
REGION_POWER_BAD := $(REGION_POWER_DIR)/bad

# one faulty run: $(1) case, $(2) activity, $(3) constraints, $(4) window
# file, $(5) expected message
define region_power_bad
	@if $(call region_power_groups,$(REGION_POWER_DIR)/release11/inputs,$(2),$(3),$(REGION_POWER_BAD)/$(1),$(REGION_POWER_BAD)/$(1).log,$(4)); then \
	    echo "$(1): the power groups passed"; exit 1; fi; \
	grep '$(5)' $(REGION_POWER_BAD)/$(1).log \
	    || { echo "$(1): failed for another reason"; tail -n 5 $(REGION_POWER_BAD)/$(1).log; exit 1; }

endef

slice-power-groups-bad:
	@test -s $(REGION_POWER_DIR)/release11/activity.saif -a -s $(REGION_POWER_WINDOW)/window.txt \
	    || { echo "no activity of release11: run make slice-power-groups"; exit 1; }
	@rm -rf $(REGION_POWER_BAD)
	@mkdir -p $(REGION_POWER_BAD)
	head -n 20000 $(REGION_POWER_DIR)/release11/activity.saif >$(REGION_POWER_BAD)/cut.saif
	awk '{ print $$1, $$2, $$3 / 2 }' $(REGION_POWER_WINDOW)/window.txt >$(REGION_POWER_BAD)/half_window.txt
	echo 'set_load $(REGION_POWER_OUTPUT_LOAD) [all_outputs]' >$(REGION_POWER_BAD)/no_clock.sdc
	$(call region_power_bad,missing,$(REGION_POWER_BAD)/none.saif,$(REGION_POWER_SDC),$(REGION_POWER_WINDOW)/window.txt,no activity: .*none.saif is missing or empty)
	$(call region_power_bad,cut,$(REGION_POWER_BAD)/cut.saif,$(REGION_POWER_SDC),$(REGION_POWER_WINDOW)/window.txt,activity: the file ends inside NET)
	$(call region_power_bad,window,$(REGION_POWER_DIR)/release11/activity.saif,$(REGION_POWER_SDC),$(REGION_POWER_BAD)/half_window.txt,activity covers [0-9.]* ns. and the window is [0-9.]* ns)
	$(call region_power_bad,no_clock,$(REGION_POWER_DIR)/release11/activity.saif,$(REGION_POWER_BAD)/no_clock.sdc,$(REGION_POWER_WINDOW)/window.txt,no clock group: .*no_clock.sdc defines no clock)
	@echo "faulty inputs fail as expected"
