# Outline of the faulty slice case, as the flow would give it
export SLICE_CELL_AREA = 958958
export SLICE_WIDTH = 1740.96
export SLICE_HEIGHT = 1179.36
export SLICE_STRIP_PITCH = 120.96
export SLICE_INGRESS_CHANNEL = 94.5
export SLICE_REASSEMBLY_CHANNEL = 132.3
