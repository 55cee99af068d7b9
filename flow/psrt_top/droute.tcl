# ============================================================================
# droute.tcl : detailed routing of the top
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 8_groute SS

set reports $build/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "8_groute has no global routes"
}

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Decap and filler go in ahead of the router, which then routes around
# them, because decap cells added to a routed block can break spacing to
# its wires. Both come in the three flavors, so that no gap of one site
# stays open.
set fillers {}
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fillers ${kind}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router takes its thread count from the session, which the Makefile
# pins to the stage's share of the machine
set_thread_count $::env(TOP_THREADS)
detailed_route \
  -output_drc           $reports/droute_drc.rpt \
  -output_maze          $reports/droute_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter      64 \
  -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/droute_drc.rpt]} {
  set file [open $reports/droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "droute: $violations routing violations"

check_antennas -report_file $reports/droute_antennas.rpt
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
report_design_area

write_db $build/9_droute.odb
