# ============================================================================
# repair.tcl : timing repair of the routed top
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 9_droute {SS FF} 1

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed wires are extracted in a session of their own, because
# extraction drops the router's patches from the database
foreach corner {SS FF} {
  read_spef -corner $corner $build/9_droute.spef
}
report_slack repair-before {SS FF}

# ----------------------------------------------------------------------------
# Placement before repair
# ----------------------------------------------------------------------------

remove_fillers

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Changed nets are estimated from their global routes, the others keep the
# extracted values. The margins cover the difference after the new route,
# which was 28 ps of setup and 6.4 ps of hold in run T9R. The repair sizes
# and swaps cells only: rebuffering stopped with RSZ-0074 on a buffered net
# whose global route reached one of its four pins (run T12), and in run
# T9R it had added 10 buffers against 419 resized cells.
global_route -start_incremental -allow_congestion

# Mode input buffers
# Case analysis kept buffer_ports off scan_mode, whose port then drove two
# clock multiplexer pins with 371 ps of slew (run T12). A database placed
# since has these buffers already.
foreach port {scan_mode scan_en} {
  set cells {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# Register tree skew
# insert_buffer needs the detailed placer to have run in the session. Three
# buffers at most keep the replay outputs, 89 ps at T27's global route,
# above 35 ps.
detailed_placement
set skew [skew_register_tree clk_regs_skew 3]
puts "repair: $skew delay buffers ahead of the register tree"
report_tree repair-skew {SS FF}

repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 200 \
  -sequence "sizeup,swap,vt_swap" -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 15 -verbose

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "repair: $changed cells new, resized or moved"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Filler and detailed route
# ----------------------------------------------------------------------------

set fillers {}
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fillers ${kind}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# A routed net next to moved cells can lose the access point of one of its
# pins, and an incremental route then stops (DRT-1231). Every signal net is
# therefore routed again along the new guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_thread_count $::env(TOP_THREADS)
detailed_route \
  -output_drc           $reports/repair_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      64 \
  -verbose              1

set violations 0
if {[file exists $reports/repair_drc.rpt]} {
  set file [open $reports/repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "repair: $violations routing violations"
check_antennas -report_file $reports/repair_antennas.rpt
if {![design_is_routed]} {
  error "repair: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

report_design_area
write_db $build/9_1_repair.odb
