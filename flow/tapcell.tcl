# Rows around the macros

# IHP needs no tap cells. A narrow halo on the sides keeps the capture
# registers close to the SRAM pins while leaving the pins reachable. Above
# and below, the record SRAM's wells need more room: with 1 um the row
# under its far edge, 1.9 um away, broke the kit's NW.b1 (1.8 um of p-well
# between n-wells of different nets) 64 times.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0
