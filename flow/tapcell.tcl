# Rows around the macros

# IHP needs no tap cells. A narrow halo keeps the capture registers right
# against the SRAM pins while leaving the pins reachable.
cut_rows -halo_width_x 2.0 -halo_width_y 1.0
