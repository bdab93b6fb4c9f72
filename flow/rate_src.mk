# Release 1.6: sources, bench and synthesis of the patched slice, included
# by the top Makefile

RATE_SRC := build/rate/src
RATE_PATCHES := $(sort $(wildcard eco/rate/*.patch))

# Patched sources: release 1.5's patched copy in a scratch folder, every
# patch of eco/rate on it, then each file that differs replaces the one in
# build/rate/src. Patches must apply without fuzz.
.PHONY: rate-src
rate-src: metal-src
	@test -n "$(RATE_PATCHES)" || { echo "eco/rate holds no patch"; exit 1; }
	rm -rf $(RATE_SRC).new
	mkdir -p $(RATE_SRC).new $(RATE_SRC)
	cp -r $(METAL_SRC)/. $(RATE_SRC).new/
	for patch in $(RATE_PATCHES); do \
	    test -s $$patch || { echo "$$patch is empty"; exit 1; }; \
	    patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(RATE_SRC).new <$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(RATE_SRC).new && find . -type f | sort | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(RATE_SRC) && find . -type f | sort | while read -r file; do \
	    test -f "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(RATE_SRC).new

# The patched design's bench in sign-off, with coverage and mutants
.PHONY: bench-rate
bench-rate: rate-src
	signoff run signoff/evb_rate.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench_rate

# The new bench on release 1.5's RTL: the sustained and lengths runs must
# fail, the first failure must be one of the new checks, and each check
# listed below must report. The runs go on past a failure (+keep_going) so
# that later checks report too.
RATE_BAD := build/rate/bench_bad
RATE_BAD_BUFFER = $(METAL_SRC)/rtl/evb_reassembly_buffer.sv
RATE_DESIGN_FILES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
	designs/evb_rate.json)
RATE_BAD_FILES = $(FILES_metal) $(BENCH_SIM_MODELS) $(RATE_SRC)/tb/evb_tb.sv

RATE_BAD_CHECKS_lengths := 'lengths: payload rate .* with 32-word payloads is below' \
	'lengths: payload rate .* with 38-word payloads is below' \
	'lengths, after empty fragments: payload rate .* with 45-word payloads is below'
RATE_BAD_CHECKS_sustained := 'sustained: payload rate .* with 32-word payloads is below' \
	'sustained: payload rate .* with 38-word payloads is below'

define rate_bad_run
	@log=$(RATE_BAD)/$(1).log; start=$$(date +%s); status=0; \
	(cd $(RATE_BAD) && $(call bench_simulate,evb_tb,files.f,+test=$(1) +keep_going,$(1).log)) || status=$$?; \
	echo "$(1) on release 1.5's RTL: exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $$log; echo "$(1): the simulator did not finish"; exit 1; fi; \
	if grep -q '^BENCH PASS' $$log; then echo "$(1): passed on release 1.5's RTL"; exit 1; fi; \
	first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	matched=0; \
	for check in $(RATE_BAD_CHECKS_$(1)); do \
	    grep -q "^BENCH FAIL $$check" $$log || { echo "$(1): no failure of '$$check'"; exit 1; }; \
	    printf '%s\n' "$$first" | grep -q "^BENCH FAIL $$check" && matched=1; \
	done; \
	if [ $$matched != 1 ]; then echo "$(1): failed first at another check: $${first:-no failure reported}"; exit 1; fi; \
	echo "$(1): $$(grep -c '^BENCH FAIL' $$log) failures, the first: $${first#BENCH FAIL }"
endef

.PHONY: bench-rate-bad
bench-rate-bad: rate-src
	@if cmp -s $(RATE_BAD_BUFFER) $(RATE_SRC)/rtl/evb_reassembly_buffer.sv; then \
	    echo "$(RATE_BAD_BUFFER) is the patched reassembly buffer"; exit 1; fi
	rm -rf $(RATE_BAD)
	mkdir -p $(RATE_BAD)
	@for file in $(RATE_BAD_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; realpath $$file; \
	done >$(RATE_BAD)/files.f
	ln -sfn $(CURDIR)/$(RATE_SRC)/tests $(RATE_BAD)/tests
	$(call rate_bad_run,sustained)
	$(call rate_bad_run,lengths)
	@echo "release 1.6's bench on release 1.5's RTL: failed at the new checks as expected"

# Rate with lengths of 38 to 45 payload words at random, at the package's
# CONTEXTS and at 48, the top of its range: the bench's eight sequences, each
# window held to the floor that the specification gives for mixed lengths,
# then scripts/mixed_survey.py reads both logs into build/rate/mixed.
RATE_MIXED := build/rate/mixed
RATE_MIXED_FILES = $(RATE_DESIGN_FILES) $(BENCH_SIM_MODELS)

# one run: $(1) name, $(2) package file, $(3) plusargs
define rate_mixed_run
	@for file in $(patsubst $(RATE_SRC)/rtl/evb_pkg.sv,$(2),$(RATE_MIXED_FILES)); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; realpath $$file; \
	done >$(RATE_MIXED)/$(1).f
	@status=0; \
	(cd $(RATE_MIXED) && $(call bench_simulate,evb_tb,$(1).f,+test=mixed_lengths $(3),$(1).log)) || status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 20 $(RATE_MIXED)/$(1).log; echo "$(1): the simulator did not finish"; exit 1; fi; \
	grep -h '^mixed_lengths\|^BENCH' $(RATE_MIXED)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: rate-mixed
rate-mixed: rate-src
	rm -rf $(RATE_MIXED)
	mkdir -p $(RATE_MIXED)
	ln -sfn $(CURDIR)/$(RATE_SRC)/tests $(RATE_MIXED)/tests
	sed 's/localparam int CONTEXTS = [0-9]*;/localparam int CONTEXTS = 48;/' $(RATE_SRC)/rtl/evb_pkg.sv >$(RATE_MIXED)/evb_pkg.sv
	@grep -q 'localparam int CONTEXTS = 48;' $(RATE_MIXED)/evb_pkg.sv || { echo "CONTEXTS not set to 48"; exit 1; }
	$(call rate_mixed_run,contexts_package,$(RATE_SRC)/rtl/evb_pkg.sv)
	@grep -q '^BENCH PASS' $(RATE_MIXED)/contexts_package.log
	$(call rate_mixed_run,contexts_48,$(RATE_MIXED)/evb_pkg.sv)
	@grep -q '^BENCH PASS' $(RATE_MIXED)/contexts_48.log
	python3 scripts/mixed_survey.py --run "make rate-mixed" --out $(RATE_MIXED)/sequences.csv \
	    $(RATE_MIXED)/contexts_package.log $(RATE_MIXED)/contexts_48.log

# Held to the README's target of 39,660 Mb/s, which mixed lengths miss, the
# run must fail at its rate check. The log reader must fail on copies of a
# good log without its BENCH PASS, with a failure, without a sequence, with
# a sequence twice and with a line it cannot read.
MIXED_BAD_LOGS := no_pass failure missing_sequence twice unread
MIXED_BAD_EDIT_no_pass := /^BENCH PASS/d
MIXED_BAD_EDIT_failure := /^BENCH PASS/i BENCH FAIL planted
MIXED_BAD_EDIT_missing_sequence := /^mixed_lengths, sequence 3,/d
MIXED_BAD_EDIT_twice := /^mixed_lengths, sequence 3,/p
MIXED_BAD_EDIT_unread := /^mixed_lengths, sequence 3,/s/ Mb\/s over 10000 cycles/ over 10000 cycles/

.PHONY: rate-mixed-bad
rate-mixed-bad: rate-mixed
	$(call rate_mixed_run,target,$(RATE_SRC)/rtl/evb_pkg.sv,+mixed_floor_mbps=39660)
	@grep -q '^BENCH PASS' $(RATE_MIXED)/target.log && { echo "held to 39,660 Mb/s, the run passed"; exit 1; } || true
	@grep -q '^BENCH FAIL mixed_lengths, sequence 0: payload rate .* over 100000 cycles is below 39660' $(RATE_MIXED)/target.log \
	    || { echo "the run failed at another check"; exit 1; }
	@echo "held to 39,660 Mb/s, the mixed-length run fails as expected"
	@for bad in $(MIXED_BAD_LOGS); do \
	    case $$bad in \
	        no_pass) edit='$(MIXED_BAD_EDIT_no_pass)';; failure) edit='$(MIXED_BAD_EDIT_failure)';; \
	        missing_sequence) edit='$(MIXED_BAD_EDIT_missing_sequence)';; twice) edit='$(MIXED_BAD_EDIT_twice)';; \
	        unread) edit='$(MIXED_BAD_EDIT_unread)';; \
	    esac; \
	    sed "$$edit" $(RATE_MIXED)/contexts_package.log >$(RATE_MIXED)/bad_$$bad.log; \
	    if cmp -s $(RATE_MIXED)/bad_$$bad.log $(RATE_MIXED)/contexts_package.log; then echo "$$bad: the edit changed nothing"; exit 1; fi; \
	    if python3 scripts/mixed_survey.py --run test --out $(RATE_MIXED)/bad_$$bad.csv $(RATE_MIXED)/bad_$$bad.log \
	        >$(RATE_MIXED)/bad_$$bad.out 2>&1; then echo "$$bad: the log reader passed"; exit 1; fi; \
	    echo "$$bad: $$(tail -n 1 $(RATE_MIXED)/bad_$$bad.out)"; \
	done
	@echo "the log reader fails on every broken log as expected"

# Survey of mixed lengths behind the specification's figure: the 256
# sequences that the mixed-length run can draw, 1,000,000 cycles each, at the
# package's CONTEXTS and at 48, with no floor. Each run takes 4 sequences;
# the runs go side by side, two threads each. scripts/mixed_survey.py reads
# every log, fails on a missing, failed or unread one, and writes
# runs/mixed_lengths_survey.csv.
RATE_SURVEY := build/rate/mixed_survey
SURVEY_FIRSTS := $(shell seq 0 4 252)
SURVEY_RUNS := $(foreach contexts,contexts_package contexts_48,$(foreach first,$(SURVEY_FIRSTS),$(contexts)_$(first)))
SURVEY_LOGS := $(SURVEY_RUNS:%=$(RATE_SURVEY)/%.log)

$(RATE_SURVEY)/%.log: BENCH_SIM_TIMEOUT_S = 1200
$(RATE_SURVEY)/%.log: $(RATE_SURVEY)/ready
	@run=$*; contexts=$${run%_*}; first=$${run##*_}; rm -f $@; \
	(cd $(RATE_SURVEY) && $(call bench_simulate,evb_tb,$$contexts.f,+test=mixed_lengths +mixed_first_sequence=$$first \
	    +mixed_sequences=4 +mixed_cycles=1000000 +mixed_floor_mbps=0,$*.part)) || { tail -n 20 $(RATE_SURVEY)/$*.part; exit 1; }; \
	mv $(RATE_SURVEY)/$*.part $@; echo "$*: $$(grep -h '^mixed_lengths: lowest\|^BENCH' $@ | tr '\n' ' ')"

$(RATE_SURVEY)/ready: rate-src
	rm -rf $(RATE_SURVEY)
	mkdir -p $(RATE_SURVEY)
	ln -sfn $(CURDIR)/$(RATE_SRC)/tests $(RATE_SURVEY)/tests
	sed 's/localparam int CONTEXTS = [0-9]*;/localparam int CONTEXTS = 48;/' $(RATE_SRC)/rtl/evb_pkg.sv >$(RATE_SURVEY)/evb_pkg.sv
	@grep -q 'localparam int CONTEXTS = 48;' $(RATE_SURVEY)/evb_pkg.sv || { echo "CONTEXTS not set to 48"; exit 1; }
	@for file in $(RATE_MIXED_FILES); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; realpath $$file; \
	done >$(RATE_SURVEY)/contexts_package.f
	@for file in $(patsubst $(RATE_SRC)/rtl/evb_pkg.sv,$(RATE_SURVEY)/evb_pkg.sv,$(RATE_MIXED_FILES)); do \
	    realpath $$file; \
	done >$(RATE_SURVEY)/contexts_48.f
	touch $@

.PHONY: rate-mixed-survey
rate-mixed-survey: rate-src
	rm -f $(RATE_SURVEY)/ready
	$(MAKE) --no-print-directory -j $$(( $(THREADS) / $(BENCH_SIM_THREADS) > 0 ? $(THREADS) / $(BENCH_SIM_THREADS) : 1 )) $(SURVEY_LOGS)
	python3 scripts/mixed_survey.py --run "make rate-mixed-survey" --out runs/mixed_lengths_survey.csv $(SURVEY_LOGS)
