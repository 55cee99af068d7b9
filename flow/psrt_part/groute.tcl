# =============================================================================
# groute.tcl : congestion check by global route of the placed partition
# =============================================================================

source flow/psrt_part/load.tcl

open_stage 3_2_dplace

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

file mkdir $build/reports
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_3_groute
