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

proc reroute_marked_nets {report iterations} {
  set block [ord::get_db_block]
  set file [open $report]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  set cleared 0
  # The report writes a net's name as the database holds it, with its
  # brackets escaped (g_queue\[0\].u_queue.u_runs._00081_ in run P15)
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "droute: marker on $name, which is no net of the block"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "droute: no signal net to route again under the markers of $report"
  }
  puts "droute: $cleared nets under markers routed again"
  detailed_route \
    -output_drc $report \
    -droute_end_iter $iterations \
    -verbose 1
}

# The router writes its database only when it ends. In run P15 the 64
# passes of the default stopped in pass 53, where one tile had not ended
# after 55 minutes, while the markers left after pass 25 stood unchanged;
# 30 passes and the reroute below end in a bounded time.
# PART_DROUTE_ITERATIONS can set another bound for a trial run.
set iterations 30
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

# The route is written at once, so that a failure in the steps after it
# does not lose it (run P15 lost two and a half hours to an error in the
# marker reroute below)
write_db $build/5_2_droute_first.odb

# A marker that the last passes leave standing is cleared by routing its
# nets again from their guides. In run P15 one V4 cut spacing marker on a
# single net stood through passes 25 to 64.
if {$violations > 0} {
  reroute_marked_nets $build/reports/droute_drc.rpt $iterations
  set violations [drt::detailed_route_num_drvs]
}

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
