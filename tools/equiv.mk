# Equivalence of each level's last netlist with its RTL, included by tools.mk

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_PIN = taskset -c 0-$$(($(EQUIV_THREADS) - 1))

# Last netlist of each level: the routed slice and the routed top
EQUIV_NETLIST_slice := build/slice/final/evb_slice.v
EQUIV_NETLIST_evb := build/evb/final/evb_top.v

EQUIV_CLOCKS_slice := core_clk
EQUIV_CLOCKS_evb := core_clk reg_clk

# Scan enable is held low and scan_out is left out of both designs, since
# the RTL ties the chain ends low and only layout stitches them. The
# reference drops whole ports alone, so at the top the slices' chain ends
# on scan_out[15:0] go unchecked with the rest.
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUT := scan_out

EQUIV_BAD_CASE := tests/cases/equiv_bad

# Quoted list of the job file
equiv_gap := ' '
equiv_join := ', '
equiv_list = $(subst $(equiv_gap),$(equiv_join),$(foreach item,$(1),'$(item)'))

# Reference, netlist copy, hints and job of level $(1) in folder $(2),
# from netlist $(3)
define equiv_prepare
	rm -rf $(2)
	mkdir -p $(2)/in
	$(EQUIV_PIN) $(SYNTH_EXE) ref --top $(TOP_$(1)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port $(EQUIV_SCAN_OUT) \
	    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(FILES_$(1)) >$(2)/ref.log 2>&1 \
	    || { tail -n 20 $(2)/ref.log; exit 1; }
	python3 tools/remove_port.py $(3) $(2)/in/net.v --top $(TOP_$(1)) --port $(EQUIV_SCAN_OUT)
	cp -r build/$(1)/synth/hints $(2)/in/hints
	sed -e "s|@TOP@|$(TOP_$(1))|" -e "s|@LIBS@|$(call equiv_list,$(SLOW_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(1)))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$(1))),off,on)|" \
	    -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml >$(2)/job.yaml
endef

# eqcheck refuses a path through a symbolic link, and build/ may be one, so
# it runs in the resolved folder. Only exit 0 passes: 1 is a difference and
# 2 no answer within the budget.
define equiv_run
(cd $$(realpath $(1)) && $(EQUIV_PIN) $(EQUIV_EXE) --config job.yaml >eq.out 2>&1)
endef

.PHONY: equiv equiv-slice equiv-evb equiv-bad

equiv: equiv-slice equiv-evb equiv-bad

equiv-slice: $(EQUIV_NETLIST_slice)
equiv-evb: $(EQUIV_NETLIST_evb)

equiv-slice equiv-evb: equiv-%:
	$(call equiv_prepare,$*,build/$*/equiv/check,$(EQUIV_NETLIST_$*))
	@start=$$(date +%s); status=0; $(call equiv_run,build/$*/equiv/check) || status=$$?; \
	grep -h 'Verdict' build/$*/equiv/check/eq.out; \
	echo "equivalence of $*: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

build/slice/final/evb_slice.v: build/slice/final/evb_slice.gds

build/evb/final/evb_top.v: build/evb/final/evb_top.gds

# A slice netlist with one gate changed must be found unequal, with exit 1
# and that gate named as the suspect
equiv-bad: $(EQUIV_NETLIST_slice)
	$(call equiv_prepare,slice,build/slice/equiv/bad,$(EQUIV_NETLIST_slice))
	mv build/slice/equiv/bad/in/net.v build/slice/equiv/bad/intact.v
	sed -f $(EQUIV_BAD_CASE)/and_to_or.sed build/slice/equiv/bad/intact.v >build/slice/equiv/bad/in/net.v
	test $$(diff build/slice/equiv/bad/intact.v build/slice/equiv/bad/in/net.v | grep -c '^>') -eq 1
	@status=0; $(call equiv_run,build/slice/equiv/bad) || status=$$?; \
	grep -h 'Verdict' build/slice/equiv/bad/eq.out; \
	if [ $$status -ne 1 ]; then echo "changed gate: exit $$status, want 1"; exit 1; fi; \
	gate=$$(diff build/slice/equiv/bad/intact.v build/slice/equiv/bad/in/net.v | sed -n 's/^> *sg13g2_or2_1 \([^ ]*\) .*/\1/p'); \
	grep "suspect: $$gate " build/slice/equiv/bad/eq.out | sed 's/^\[[^]]*\] //' \
	    || { echo "changed gate: $$gate is not named as the suspect"; exit 1; }; \
	echo "changed gate: found unequal as expected"
