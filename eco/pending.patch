--- a/signoff/pending
+++ b/signoff/pending
@@ -1,2 +0,0 @@
-bist.rtl.s1_collar_held_off  missed: a stuck bit at row 0 of slice 1's ingress even SRAM, with slice 1's collar held off, leaves bist_fail low, since the controller cannot tell a collar that made no compares from one that passed; closing it needs each collar to report its compares, an RTL change
-bist.netlist.s1_collar_held_off  missed on the routed netlists, as on the RTL (bist.rtl.s1_collar_held_off)
