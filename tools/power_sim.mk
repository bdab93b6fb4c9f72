# Simulator of the power runs, included by flow/power.mk

POWER_SIM_EXE ?= poppy
POWER_SIM_THREADS ?= 3

# The bench on the RTL in four states, with the kit's functional SRAM models
# and its cell models for the clock gates: $(1) file list, $(2) plusargs
power_bench_sim = $(POWER_SIM_EXE) sim -f $(1) -DFUNCTIONAL -nospecify --top evb_tb \
	--threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) $(2)

# The same run cut at the end of the steady window, writing the activity of
# the design under test over the window as SAIF: $(1) file list, $(2)
# plusargs, $(3) window file (start and end in ns), $(4) SAIF, $(5) log.
# Times are given in ticks of the finest precision in the design, 1 ps. A
# run cut short ends with exit 1, so only a higher code fails here, and the
# SAIF's own duration is checked against the window afterwards.
define power_window_sim
	read start end length <$(3); \
	from=$$(awk -v t=$$start 'BEGIN { printf "%d", t * 1000 + 0.5 }'); \
	until=$$(awk -v t=$$end 'BEGIN { printf "%d", t * 1000 + 0.5 }'); \
	status=0; \
	$(POWER_PIN) $(call power_bench_sim,$(1),$(2)) --activity $(4) --activity-scope evb_tb.dut \
	    --activity-from $$from -timeout $$until >$(5) 2>&1 || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -s $(4) ]; then tail -n 20 $(5); echo "activity run failed (exit $$status)"; exit 1; fi
endef
