# Outline sized the old way: synthesized cells and SRAMs at 62% of the
# slice outline (flow/outline.mk as of commit 1a4c048); the plan check must
# fail on its utilization and die area

export SLICE_CELL_AREA = 501269
export SLICE_WIDTH = 1569.60
export SLICE_HEIGHT = 1001.70
export SLICE_UTILIZATION = 0.62
export SLICE_CORRIDOR = 181.44
export SLICE_INGRESS_CHANNEL = 94.5
export SLICE_REASSEMBLY_CHANNEL = 132.3
export SLICE_STRIP_PITCH = 120.96

export STRAP_PITCH = 57.12
export STRAP_WIDTH = 10.0
export STRAP_PHASE = 13.68

export EVB_DIE_WIDTH = 3199.68
export EVB_DIE_HEIGHT = 2453.22
export EVB_PERIPHERY_WE = 15.36
export EVB_PERIPHERY_NS = 26.46
export EVB_CHANNEL = 29.76
export EVB_CHANNEL_NS = 28.35
export EVB_HUB_HEIGHT = 340.2
export EVB_BAR_MARGIN = 1.0
export EVB_BAR_WIDTH = 8.5
export EVB_BAR_SPACING = 2.0
