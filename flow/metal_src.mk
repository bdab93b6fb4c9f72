# Release 1.5: sources, bench and synthesis of the patched top, included by
# the top Makefile

include tools/bench_sim.mk

METAL_SRC := build/metal/src
# The interface page's patch last ran at commit d9a4736. The page itself
# now describes the delivered block, so the patch stays out of the build.
METAL_RETIRED_PATCHES := eco/metal/interface.rst.patch
METAL_PATCHES := $(filter-out $(METAL_RETIRED_PATCHES),$(sort $(wildcard eco/metal/*.patch)))

# Patched sources: release 1.2's patched copy and the interface page in a
# scratch folder, every patch of eco/metal on it, then each file that differs
# replaces the one in build/metal/src. Patches must apply without fuzz.
.PHONY: metal-src
metal-src: eco-src
	@test -n "$(METAL_PATCHES)" || { echo "eco/metal holds no patch"; exit 1; }
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new/doc $(METAL_SRC)
	cp -r $(ECO_SRC)/. $(METAL_SRC).new/
	cp doc/interface.rst $(METAL_SRC).new/doc/
	for patch in $(METAL_PATCHES); do \
	    test -s $$patch || { echo "$$patch is empty"; exit 1; }; \
	    patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC).new <$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(METAL_SRC).new && find . -type f | sort | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(METAL_SRC) && find . -type f | sort | while read -r file; do \
	    test -f "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(METAL_SRC).new

# Synthesis of the patched top, as the release synthesizes the top
TOP_metal := evb_top
BLACKBOXES_metal := evb_slice
FILES_metal := $(call design_files,evb_metal)
SYNTH_DIR_metal := build/metal/synth
SYNTH_SDC_metal := constraints/evb_layout.sdc
SYNTH_NETLIST_metal := $(SYNTH_DIR_metal)/evb_top.v

.PHONY: synth-metal
synth-metal: metal-src
	$(MAKE) --no-print-directory $(SYNTH_NETLIST_metal)

$(SYNTH_NETLIST_metal): $(FILES_metal) $(wildcard constraints/evb_*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,metal)

# The patched design's bench in sign-off
.PHONY: bench-metal
bench-metal: metal-src
	signoff run signoff/evb_metal.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench_metal

# The new bench on release 1.4's register port, which is release 1.2's: the
# registers and resets runs must fail, the first failure must be one of the
# new checks, and each check listed below must report. The runs go on past
# a failure (+keep_going) so that later checks report too.
METAL_BAD := build/metal/bench_bad
METAL_BAD_PORT = $(ECO_SRC)/rtl/evb_reg_port.sv
METAL_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	designs/evb_metal.json)
METAL_BAD_FILES = $(patsubst $(METAL_SRC)/rtl/evb_reg_port.sv,$(METAL_BAD_PORT),$(FILES_metal)) \
	$(BENCH_SIM_MODELS) $(METAL_BENCH)

METAL_BAD_CHECKS_registers := 'registers: CONFIG reads' 'registers: TIMEOUT reads .* after a write of' \
	'registers: [0-9]* of 40 random TIMEOUT writes' 'registers: event .* timed out after TIMEOUT was written 0'
METAL_BAD_CHECKS_resets := 'resets: TIMEOUT .* met a core reset' 'resets: TIMEOUT .* followed a cut transfer'

define metal_bad_run
	@log=$(METAL_BAD)/$(1).log; start=$$(date +%s); status=0; \
	$(call bench_simulate,evb_tb,$(METAL_BAD)/files.f,+test=$(1) +keep_going,$$log) || status=$$?; \
	echo "$(1) on release 1.4's register port: exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $$log; echo "$(1): the simulator did not finish"; exit 1; fi; \
	if grep -q '^BENCH PASS' $$log; then echo "$(1): passed on release 1.4's register port"; exit 1; fi; \
	first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	matched=0; \
	for check in $(METAL_BAD_CHECKS_$(1)); do \
	    grep -q "^BENCH FAIL $$check" $$log || { echo "$(1): no failure of '$$check'"; exit 1; }; \
	    printf '%s\n' "$$first" | grep -q "^BENCH FAIL $$check" && matched=1; \
	done; \
	if [ $$matched != 1 ]; then echo "$(1): failed first at another check: $${first:-no failure reported}"; exit 1; fi; \
	echo "$(1): $$(grep -c '^BENCH FAIL' $$log) failures, the first: $${first#BENCH FAIL }"
endef

.PHONY: bench-metal-bad
bench-metal-bad: metal-src
	@if cmp -s $(METAL_BAD_PORT) $(METAL_SRC)/rtl/evb_reg_port.sv; then \
	    echo "$(METAL_BAD_PORT) is the patched register port"; exit 1; fi
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)
	@for file in $(METAL_BAD_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; \
	done >$(METAL_BAD)/files.f
	$(call metal_bad_run,registers)
	$(call metal_bad_run,resets)
	@echo "release 1.5's bench on release 1.4's register port: failed at the new checks as expected"
