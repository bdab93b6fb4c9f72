# Global route of a placed level, to judge the macro and pin plan

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB_IN)
source $::env(FLOW_DIR)/fastroute.tcl
set out $::env(OUT_DIR)
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/route.guide
write_db $out/grt.odb
write_def $out/grt.def
