# Port slice evb_slice, hardened once and placed four times in the top

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/outline.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = evb_slice
export DESIGN_NICKNAME = slice

# Inputs: the synthesized netlist and the functional constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/slice/synth/evb_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/slice_layout.sdc

# SRAM views come from the kit, since the 256x32 is not in the platform
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_.*
export ADDITIONAL_GDS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Setup at the slow corner, hold at the fast one
export CORNERS = slow fast

# Floorplan: pins on the inner (north) edge. The core stops half a row short
# of the north and south edges, so that no rail or strap end leaves the die.
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0 1.89 $(SLICE_WIDTH) $(shell echo "$(SLICE_HEIGHT) - 1.89" | bc)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/slice/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/slice/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/slice/tapcell.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/slice/pdn.tcl

# Scan: four chains on core_clk, stitched by location after a first placement
export SCAN_PLAN = core_clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl

# Routing: signals on Metal2 to Metal5, the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Clock tree from the core_clk pin, leaf clusters held to Liberty's fanout
# limit of 8. Setup and hold are repaired in the hook, after the constraints
# are read again on the built tree. The router's own tree and repair options
# come from its make include.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/slice_layout.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Rail stacks at the listed hot spots of the flat drop are widened before
# any signal is routed over them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hotspots.tcl
export IR_HOTSPOTS = $(FLOW_DIR)/ir_hotspots_2.csv

# Antennas are repaired on the global routes by the hook, with a margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL ?= $(FLOW_DIR)/groute_repair.tcl

# Plain fill only, since the kit's decap cells break M1.b beside routed Metal1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Sign-off solves the drop from the real feed points, so the flow's own
# analysis from every strap is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
