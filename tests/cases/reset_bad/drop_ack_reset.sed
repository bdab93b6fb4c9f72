# The register port's acknowledge loses its reset; the first clear of reg_ack is the one in reset
0,/reg_ack <= 1'b0;/{//d}
