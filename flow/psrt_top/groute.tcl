# ============================================================================
# groute.tcl : global routing with timing repair
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 7_cts {SS FF} 1

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Only M2 and M3 keep some tracks back for pin access. The window wires
# converge on the spine centre, where M2, M4 and M6 carry all horizontal
# wires, and with 50% of M2 and 35% of M3 held back on the 24.3 um spine
# the router did not converge there (run T7).
set_global_routing_layer_adjustment M2-M7 0.0
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Resistance-aware routing moves the nets of the worst paths, the long
# window loop wires across the spine among them, to the M6 and M7 tracks
# that have the least resistance
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file $reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_tree groute-first {SS FF}
report_slack groute-first {SS FF}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree balanced the partition pins on placement estimates. On global
# routes the end partitions came out up to 26 ps earlier than those beside
# the root, and 37 ps after detailed routing (run T12), so they are
# balanced again here.
set balance [balance_partition_clocks clk_route_balance -global_routing]
puts "groute: $balance balance buffers at the partition pins"

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Wire length is left to the slew and capacitance limits here. A limit of
# 40 um, well under the 151 um that the tool derives for its buffer, put
# 2,212 buffers on routed nets and cost 224 ps of setup (run T7).
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
# Setup repair only near closure, as after the tree, and on the worst
# path alone, since a repair of the worst 20% of endpoints at both corners
# had not ended its first pass after 13 minutes (run T8)
set routed_slack [worst_slack max {}]
if {$routed_slack > -100} {
  repair_timing -setup -repair_tns 0 -max_passes 100 -skip_gate_cloning -verbose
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
