# The scan input of the first scan flop in the netlist is tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
