# ============================================================================
# groute.tcl : global routing with timing repair
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 7_cts {SS FF}

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# M2 and M3 serve pin access in the rows, so most of their tracks are kept
# from the global router, which shortens detailed routing. Over the
# partitions M6 is the only horizontal layer, and the window wires that
# converge on the spine centre need all of it, so M6 and M7 keep their
# full capacity.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_tree groute {SS FF}
report_slack groute {SS FF}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design -max_wire_length 40 -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
# Setup repair only near closure, as after the tree
set routed_slack [worst_slack max {}]
if {$routed_slack > -100} {
  repair_timing -setup -repair_tns 20 -max_passes 1000 -skip_gate_cloning
} else {
  puts [format "groute: setup repair skipped, worst slack %.1f ps" $routed_slack]
}
repair_timing -hold -hold_margin 10 -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this only proves that
# nothing is flagged
check_antennas -report_file $reports/groute_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_tree groute {SS FF}
report_slack groute {SS FF}
write_reports groute
report_design_area

write_guides $build/route.guide
write_db $build/8_groute.odb
