# West-edge budget of the stand-alone SDC raised from 2.5 to 2.6 ns
s/max(2\.5, /max(2.6, /
