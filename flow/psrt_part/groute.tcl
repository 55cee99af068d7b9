# =============================================================================
# groute.tcl : global route, repair on routed wires, antennas
# =============================================================================

source flow/psrt_part/load.tcl

set ::clock_tree_built 1
open_stage 4_1_cts {SS FF}

set block [ord::get_db_block]
file mkdir $build/reports

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# M6 and M7 belong to the top. The register files block M1 to M4 over
# the whole macro band, so horizontal wires detour around them on M2 and
# M4. M4 and M5 keep most of their tracks to take that load, while M2 and
# M3 are reduced for pin access. A reduction of 0.45 on M2 left 3,738
# overflows after five congestion rounds, these settings 154.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners groute-first

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------

# Routed nets from the input stage to both register file columns came out
# up to 30 ps over the 320 ps slew limit (88 pins in run P12E), with none
# over it at this stage, so slew is repaired with a margin here.
repair_design -slew_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/groute_congestion.rpt

estimate_parasitics -global_routing
# Four window outputs missed their budget by up to 5.6 ps after the route
# and the flavor ECO (run P12E), so the setup margin is 15 ps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
# The register files' write data miss hold at FF by 6 ps after the detailed
# route with a margin of 10 ps here (run P8B), so the margin is 25 ps.
repair_timing -hold -hold_margin 25 -verbose
global_route -start_incremental
detailed_placement

# Detailed routing starts only from a global route without overflow, so
# the last route stops the stage on congestion. PART_ALLOW_OVERFLOW=1 lets
# a congested route through, to judge it by the detailed router. An
# incremental route writes its congested tiles to the file that the first
# route named.
file delete $build/reports/groute_congestion.rpt
set allow_overflow [expr {[info exists ::env(PART_ALLOW_OVERFLOW)] && $::env(PART_ALLOW_OVERFLOW) eq "1"}]
global_route -end_incremental {*}[expr {$allow_overflow ? "-allow_congestion" : ""}] \
  -congestion_report_file $build/reports/groute_congestion.rpt
if {[file exists $build/reports/groute_congestion.rpt] && [file size $build/reports/groute_congestion.rpt] > 0} {
  puts "groute: overflow left, passed on by PART_ALLOW_OVERFLOW (reports/groute_congestion.rpt)"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this should find
# nothing. Any net that it does find is repaired by jumpers, because the
# kit has no diode cell.
set antennas [check_antennas -report_file $build/reports/groute_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $build/reports/groute_antennas.rpt]
}
puts "groute: $antennas nets with antenna violations"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

global_connect
estimate_parasitics -global_routing
report_clock_tree $build/reports/groute_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt

report_corners groute
report_vt_mix groute
report_design_area
puts "groute: [llength [$block getInsts]] instances"

save_stage 5_1_groute
