# =============================================================================
# early_views.tcl : placed partition views for the top's early checks
# =============================================================================

source flow/psrt_part/load.tcl

# One corner per session, because with several corners loaded every view
# gets the slow clock-to-output
set corner $::env(PART_CORNER)
set views  $build/early
file mkdir $views
read_libraries $corner
read_db $build/3_2_dplace.odb

# The view is written without port drivers and without derates. The top
# applies its own OCV to the view's arcs.
set ::psrt_timing_view 1
read_constraints constraints/psrt_part_func.sdc
unset_timing_derate
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name psrt_part_$corner -cell_name psrt_part $views/psrt_part_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/psrt_part.lef
}
