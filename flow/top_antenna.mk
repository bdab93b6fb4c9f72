# Release 1.7: antenna diodes on release 1.6's routed top, included by the
# top Makefile after release 1.6's fragment (Physical specification,
# Antenna protection)
#
# A flow variant of its own on release 1.6's final top: a diode beside each
# gate of the top that a slice drives and beside each input pin of the
# hub's SRAM, placed on free sites with every release cell locked, the nets
# that gained one routed anew, then fill, report, GDS and views by the
# release's final stages. The slice is release 1.6's. The kit's antenna
# deck, made stricter at run time, then reads the merged GDS.

ANT_DIR = build/antenna/evb
ANT_START = $(RATE_DIR)/final
ANT_SLICE = $(RATE_SLICE)
# The router repeats its result only at the same thread count
ANT_THREADS := 8
ANT_CPUS ?= 0-7
ANT_PIN = taskset -c $(ANT_CPUS)
# A diode stands within this many um of the gate that it protects, or else
# beside the slice pin that drives the net
ANT_BESIDE := 20

# The start database's content, so that the stage is redone when it
# changes and not when only its date does
$(ANT_DIR)/start.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ANT_START)/evb_top.odb | cut -d' ' -f1 >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ANT_DIR)/apply/design.odb: $(ANT_DIR)/start.stamp flow/antenna_apply.tcl flow/fastroute.tcl flow/top_antenna.mk
	mkdir -p $(@D)
	ODB_IN=$(ANT_START)/evb_top.odb ODB_OUT=$@.tmp NETS_OUT=$(@D)/nets.txt DIODES_OUT=$(@D)/diodes.txt \
	    PNR_THREADS=$(ANT_THREADS) FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    ANTENNA_BESIDE=$(ANT_BESIDE) FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    $(ANT_PIN) $(PNR_EXE) -exit flow/antenna_apply.tcl >$(@D)/apply.log 2>&1 \
	    || { tail -n 30 $(@D)/apply.log; exit 1; }
	grep -h '^antenna:\|Number of violations\|DPL-\|ANT-' $(@D)/apply.log | tail -n 8
	@grep -q 'Found 0 net violations' $(@D)/apply.log || { echo "antenna violations left: $(@D)/apply.log"; exit 1; }
	mv $@.tmp $@

# Two inverters of the BIST controller's record compare drive 200 to 222 fF
# at size 1; the rerouting around the diodes left the path from
# u_trigger_record.record[36] to u_bist_ctrl.record_fail with +0.065 ns of
# setup at the slow corner, against the 0.10 ns that the specification
# keeps in hand, and they take size 2 in an ECO on the routed database
ANT_RESIZE := rebuffer2696 sg13g2_inv_2 rebuffer6733 sg13g2_inv_2

$(ANT_DIR)/resize.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ANT_RESIZE)" >$@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ANT_DIR)/eco/design.odb: $(ANT_DIR)/apply/design.odb $(ANT_DIR)/resize.txt flow/antenna_eco.tcl flow/fastroute.tcl
	mkdir -p $(@D)
	ODB_IN=$< ODB_OUT=$@.tmp ANTENNA_RESIZE="$(ANT_RESIZE)" \
	    PNR_THREADS=$(ANT_THREADS) FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    $(ANT_PIN) $(PNR_EXE) -exit flow/antenna_eco.tcl >$(@D)/eco.log 2>&1 \
	    || { tail -n 30 $(@D)/eco.log; exit 1; }
	grep -h '^antenna eco:\|Number of violations\|DPL-\|ANT-0002' $(@D)/eco.log | tail -n 8
	@grep -q 'Found 0 net violations' $(@D)/eco.log || { echo "antenna violations left: $(@D)/eco.log"; exit 1; }
	mv $@.tmp $@

# Report and GDS by the release's final stage, in a flow variant of its
# own; the fill was placed again in the stage above
ANT_WORK = $(CURDIR)/$(ANT_DIR)/orfs
ANT_RESULTS = $(ANT_WORK)/results/ihp-sg13g2/evb/antenna
ANT_REPORTS = $(ANT_WORK)/reports/ihp-sg13g2/evb/antenna
ANT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/evb/config.mk WORK_HOME=$(ANT_WORK) FLOW_VARIANT=antenna \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ANT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST_metal)) SLICE_VIEWS=$(CURDIR)/$(ANT_SLICE)

$(ANT_DIR)/final/evb_top.gds: $(ANT_DIR)/eco/design.odb flow/final_timing.tcl \
	    $(ANT_SLICE)/evb_slice.gds $(foreach corner,slow typ fast,$(ANT_SLICE)/evb_slice_$(corner).lib)
	rm -rf $(ANT_WORK)
	mkdir -p $(ANT_RESULTS) $(@D)
	cp $< $(ANT_RESULTS)/6_1_fill.odb
	cp $(ANT_START)/evb_top.sdc $(ANT_RESULTS)/5_route.sdc
	cp $(ANT_START)/evb_top.sdc $(ANT_RESULTS)/6_1_fill.sdc
	$(ANT_PIN) $(ANT_FLOW) do-6_final.sdc do-6_report do-gds >$(ANT_DIR)/final.log 2>&1 \
	    || { tail -n 30 $(ANT_DIR)/final.log; exit 1; }
	$(foreach ext,odb def v sdc,cp $(ANT_RESULTS)/6_final.$(ext) $(@D)/evb_top.$(ext) &&) true
	cp $(ANT_REPORTS)/6_final_timing.txt $(@D)/timing.txt
	@planned=$$(wc -l <$(ANT_DIR)/apply/diodes.txt); \
	placed=$$(grep -c '^ *- antenna_top_[0-9]* sg13g2_antennanp ' $(@D)/evb_top.def); \
	echo "diodes: $$planned planned, $$placed in the final layout"; \
	test "$$planned" -gt 0 -a "$$placed" -eq "$$planned"
	cp $(ANT_RESULTS)/6_final.gds $@
	head -n 4 $(@D)/timing.txt

# One view per corner, each in a session of its own
$(ANT_DIR)/final/evb_top_%.lib: SLICE_VIEWS = $(CURDIR)/$(ANT_SLICE)
$(ANT_DIR)/final/evb_top_%.lib: $(ANT_DIR)/final/evb_top.gds flow/abstract.tcl flow/cut_resistance.tcl \
	    constraints/evb_views.sdc build/rules/rcx_%.rules
	ODB_IN=$(ANT_DIR)/final/evb_top.odb SDC_IN=constraints/evb_views.sdc PARASITICS=extracted \
	    EXTRACT_RULES=build/rules/rcx_$*.rules \
	    OUT_DIR=$(ANT_DIR)/final CORNER=$* FLOW_HOME=$(FLOW_HOME) LIBS="$(EVB_LIBS_$*)" ABSTRACT_OPEN_LAYER=none \
	    $(ANT_PIN) $(PNR_EXE) -exit flow/abstract.tcl >$(ANT_DIR)/final/abstract_$*.log 2>&1 \
	    || { tail -n 30 $(ANT_DIR)/final/abstract_$*.log; exit 1; }

ANT_VIEWS = $(foreach corner,slow typ fast,$(ANT_DIR)/final/evb_top_$(corner).lib)

.PHONY: antenna-evb
antenna-evb: rate-evb
	$(MAKE) --no-print-directory $(ANT_VIEWS)

# The kit's antenna deck counts a driver or a diode on a net from the first
# layer, although one that only a higher metal joins protects nothing while
# the lower layers are made. The stricter copy, made at run time outside
# the project, counts each layer's metal unless a diode or driver is joined
# by that layer, and takes no diode as lifting the limit. It reads the
# merged GDS, the slices' and SRAMs' insides included.
ANT_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANT_STRICT = build/antenna/strict
ANT_STRICT_THREADS ?= 8
PYTHON_EXE ?= python3

$(ANT_STRICT)/strict.drc: $(ANT_DECK_DIR)/antenna.drc flow/top_antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANT_DECK_DIR)'|" $< >$@.tmp
	@test $$(diff $< $@.tmp | grep -c '^>') -eq 4 || { echo "the kit's antenna deck did not take the four edits"; exit 1; }
	mv $@.tmp $@

# $(1) run name, $(2) GDS, $(3) DEF of the same layout
define antenna_strict
	rm -rf $(ANT_STRICT)/$(1)
	mkdir -p $(ANT_STRICT)/$(1)
	cd $(ANT_STRICT)/$(1) && timeout 5400 klayout -b -r ../strict.drc -rd input=$(CURDIR)/$(2) -rd topcell=evb_top \
	    -rd report=$(CURDIR)/$(ANT_STRICT)/$(1)/antenna.lyrdb -rd threads=$(ANT_STRICT_THREADS) \
	    >$(CURDIR)/$(ANT_STRICT)/$(1)/klayout.log 2>&1 \
	    || { tail -n 20 $(CURDIR)/$(ANT_STRICT)/$(1)/klayout.log; exit 1; }
	$(PYTHON_EXE) scripts/antenna_markers.py $(ANT_STRICT)/$(1)/antenna.lyrdb --log $(ANT_STRICT)/$(1)/klayout.log \
	    --def $(3) --lef $(RATE_LEFS) --out $(ANT_STRICT)/$(1)/markers.txt
endef

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(ANT_STRICT)/strict.drc $(ANT_DIR)/final/evb_top.gds
	$(call antenna_strict,release,$(ANT_DIR)/final/evb_top.gds,$(ANT_DIR)/final/evb_top.def)

# Release 1.6's top, which has no diodes beside the gates that the slices
# drive, must fail
antenna-strict-bad: $(ANT_STRICT)/strict.drc $(RATE_DIR)/final/evb_top.gds
	@if $(MAKE) --no-print-directory antenna-strict-run-bad; then \
	    echo "release 1.6's top passed the strict antenna check"; exit 1; fi
	@grep -q '^marker ' $(ANT_STRICT)/bad/markers.txt || { echo "no markers read on release 1.6's top"; exit 1; }
	@echo "release 1.6's top: $$(grep -c '^marker ' $(ANT_STRICT)/bad/markers.txt) markers, failed as expected"
	+$(MAKE) --no-print-directory antenna-markers-bad

# The reader must fail on a report cut short, on a log without the deck's
# last rule and on a metal marker without its ratio, each made from the
# run on release 1.6's top
ANT_READ_BAD = $(ANT_STRICT)/reader_bad
ANT_READ_LAYOUT = --def $(RATE_DIR)/final/evb_top.def --lef $(RATE_LEFS)

.PHONY: antenna-markers-bad
antenna-markers-bad:
	rm -rf $(ANT_READ_BAD)
	mkdir -p $(ANT_READ_BAD)
	head -c 3000 $(ANT_STRICT)/bad/antenna.lyrdb >$(ANT_READ_BAD)/cut.lyrdb
	grep -v 'Executing rule Ant.i' $(ANT_STRICT)/bad/klayout.log >$(ANT_READ_BAD)/short.log
	sed 's/\[#sum_m1_m4\]/[#other]/' $(ANT_STRICT)/bad/antenna.lyrdb >$(ANT_READ_BAD)/no_ratio.lyrdb
	@for case in cut:cut.lyrdb:klayout.log short:empty.lyrdb:short.log no_ratio:no_ratio.lyrdb:klayout.log; do \
	    name=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; log=$${rest#*:}; \
	    test $$log = klayout.log && log=$(CURDIR)/$(ANT_STRICT)/bad/klayout.log || log=$(ANT_READ_BAD)/$$log; \
	    test $$report = empty.lyrdb && { sed '/<items>/,/<\/items>/c\ <items>\n </items>' \
	        $(ANT_STRICT)/bad/antenna.lyrdb >$(ANT_READ_BAD)/empty.lyrdb; }; \
	    if $(PYTHON_EXE) scripts/antenna_markers.py $(ANT_READ_BAD)/$$report --log $$log --out $(ANT_READ_BAD)/$$name.txt $(ANT_READ_LAYOUT) >$(ANT_READ_BAD)/$$name.log 2>&1; then \
	        echo "reader passed a broken case: $$name"; exit 1; fi; \
	    grep -q "$$(case $$name in cut) echo 'report not read';; short) echo 'did not finish';; no_ratio) echo 'without its ratio';; esac)" \
	        $(ANT_READ_BAD)/$$name.log || { echo "$$name failed for another reason"; cat $(ANT_READ_BAD)/$$name.log; exit 1; }; \
	    echo "reader fails on $$name, as expected"; \
	done

.PHONY: antenna-strict-run-bad
antenna-strict-run-bad:
	$(call antenna_strict,bad,$(RATE_DIR)/final/evb_top.gds,$(RATE_DIR)/final/evb_top.def)

# The README's routed top, supply straps hidden
.PHONY: antenna-readme-picture
antenna-readme-picture: $(ANT_DIR)/final/evb_top.gds
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(RATE_LEFS)" PICTURE_DEF=$(ANT_DIR)/final/evb_top.def \
	    PICTURE_PNG=$(CURDIR)/doc/evb_top_routed.png PICTURE_RESOLUTION=3 \
	    PICTURE_HIDE="Layers/TopMetal1" \
	    openroad -no_init -exit flow/picture.tcl >$(ANT_DIR)/final/readme_picture.log 2>&1

# The diodes marked on the top's outline, for the run record; the Python
# needs the klayout module
.PHONY: antenna-picture
antenna-picture: $(ANT_DIR)/final/evb_top.gds
	$(PYTHON_EXE) scripts/eco_picture.py --start $(ANT_START)/evb_top.def --final $(ANT_DIR)/final/evb_top.def \
	    --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(ANT_SLICE)/evb_slice.lef \
	    -o runs/antenna_diodes.png
