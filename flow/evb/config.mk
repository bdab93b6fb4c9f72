# Top level evb_top: four hardened slices, the hub between the slice rows

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/outline.mk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = evb_top
export DESIGN_NICKNAME = evb

# Inputs: the synthesized netlist and the functional constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/evb/synth/evb_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/evb_layout.sdc

# The record SRAM from the kit, and the routed slice's abstract, timing
# views and GDS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HUB_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
SLICE_VIEWS ?= $(PROJECT_DIR)/build/slice/final
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HUB_MACRO).lef $(SLICE_VIEWS)/evb_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HUB_MACRO)_slow_1p08V_125C.lib $(SLICE_VIEWS)/evb_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HUB_MACRO)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/evb_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HUB_MACRO)_typ_1p20V_25C.lib $(SLICE_VIEWS)/evb_slice_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_.*
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HUB_MACRO).gds $(SLICE_VIEWS)/evb_slice.gds

export CORNERS = slow fast

# Floorplan: the periphery stays outside the core for the supply bars and
# the test routes
CORE_TOP = $(shell echo "$(EVB_DIE_HEIGHT) - $(EVB_PERIPHERY_NS)" | bc)
CORE_RIGHT = $(shell echo "$(EVB_DIE_WIDTH) - $(EVB_PERIPHERY_WE)" | bc)
export DIE_AREA = 0 0 $(EVB_DIE_WIDTH) $(EVB_DIE_HEIGHT)
export CORE_AREA = $(EVB_PERIPHERY_WE) $(EVB_PERIPHERY_NS) $(CORE_RIGHT) $(CORE_TOP)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/evb/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/evb/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/evb/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/evb/bars.tcl

# Scan: three chains on core_clk and one on reg_clk; the slices carry 0 to 15
export SCAN_PLAN = core_clk {16 17 18} reg_clk {19}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement, with the shifter in a region at the hub's centre
export EVB_SHIFTER_DENSITY = 0.35
export PLACE_DENSITY = 0.55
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

# Clock tree: the trunk from the corner pin up the central channel is placed
# by the hook, which then hands the tree builder the trunk's tap and the
# gated and register-clock nets. Setup and hold are repaired in the hook
# after it, on the constraints read again with the tree built.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/evb_layout.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/evb/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Antennas: diodes at the slices' inputs before global routing, the rest
# repaired on the global routes by the hook, with a margin. The same hook
# widens the rail stacks at the listed hot spots of the flat drop.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/evb/slice_diodes.tcl
export IR_HOTSPOTS = $(FLOW_DIR)/ir_hotspots_1.csv $(FLOW_DIR)/ir_hotspots_2.csv $(FLOW_DIR)/ir_hotspots_3.csv
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL ?= $(FLOW_DIR)/groute_repair.tcl

# Plain fill only, since the kit's decap cells break M1.b beside routed Metal1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Sign-off solves the drop from the real feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
