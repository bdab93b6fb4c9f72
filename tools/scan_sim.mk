# Simulator for the scan shift bench, included by flow/scan.mk

SIM_EXE ?= poppy
SCAN_SIM_THREADS ?= 2
SCAN_SIM_PIN = taskset -c 0-$$(($(SCAN_SIM_THREADS) - 1))

# Gate netlists run from X on the kit's cell models with their specify
# blocks left out. The cells' zero delays lose no bits behind the clock
# tree here, so the models are read as the kit ships them.
# $(1) file list, $(2) plusargs file, $(3) macros to define
scan_simulate = $(SCAN_SIM_PIN) $(SIM_EXE) sim -f $(1) -f $(2) $(addprefix -D,$(3)) --top scan_tb \
	-nospecify --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
