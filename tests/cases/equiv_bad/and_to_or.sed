# The first two-input AND of the routed slice becomes an OR, with the same pins
0,/ sg13g2_and2_1 /s// sg13g2_or2_1 /
