# =============================================================================
# droute.tcl : detailed route of the partition
# =============================================================================

source flow/psrt_part/load.tcl

set ::clock_tree_built 1
open_stage 5_1_groute

if {![grt::have_routes]} {
  error "droute: 5_1_groute holds no global route"
}

# The router takes the thread count of the session. It is set here again,
# so that its result does not depend on how the session was started.
set_thread_count $::env(PART_THREADS)

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5
file mkdir $build/reports

# The router writes its database only when it ends, so PART_DROUTE_ITERATIONS
# can bound a trial run that would not end within the machine's session
set iterations 64
if {[info exists ::env(PART_DROUTE_ITERATIONS)] && $::env(PART_DROUTE_ITERATIONS) ne ""} {
  set iterations $::env(PART_DROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $build/reports/droute_drc.rpt \
  -output_maze $build/reports/droute_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $iterations \
  -verbose 1

set violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# As at global route, any antenna would be repaired by jumpers and routed again
set antennas [check_antennas -report_file $build/reports/droute_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $build/reports/droute_drc.rpt \
    -droute_end_iter $iterations \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/droute_antennas.rpt]
}

puts "droute: $violations router violations, $antennas nets with antenna violations"
report_design_area

save_stage 5_2_droute
