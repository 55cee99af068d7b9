# =============================================================================
# floorplan.tcl : partition outline, rows and tracks
# =============================================================================

source flow/psrt_part/load.tcl

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_libraries
read_physical
read_verilog $build/synth.v
link_design psrt_part
set block [ord::get_db_block]

read_sdc constraints/psrt_part_func.sdc

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set micron     [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The width is a multiple of 0.432 um, so that sites (0.054) and M5 tracks
# (0.048) repeat alike in the mirrored copies. Unless it is given, the
# height is taken from the cell area at 54% of the core less the macros,
# rounded up to whole row pairs.
set width    $::env(PART_WIDTH)
set margin   0.54
set row_pair 0.54
if {[info exists ::env(PART_HEIGHT)] && $::env(PART_HEIGHT) ne ""} {
  set height $::env(PART_HEIGHT)
} else {
  set core_height [expr {($cell_area / 0.54 + $macro_area) / ($width - 2 * $margin)}]
  set height [expr {ceil(($core_height + 2 * $margin) / $row_pair) * $row_pair}]
}
puts [format "floorplan: outline %.3f x %.3f um" $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts [format "floorplan: %d instances, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area $core_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage 2_1_floorplan
