# The south VDD bar in two pieces, with a gap of 27.68 um under its middle tap
s/^\( *NEW TopMetal1 [0-9]* + SHAPE STRIPE\) ( 1000 5250 ) ( 2970200 5250 )$/\1 ( 1000 5250 ) ( 1465760 5250 )\n\1 ( 1493440 5250 ) ( 2970200 5250 )/
