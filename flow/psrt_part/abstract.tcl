# =============================================================================
# abstract.tcl : partition LEF, Liberty and SPEF of one corner
# =============================================================================

source flow/psrt_part/load.tcl

# One corner per session, because with several corners loaded every view
# gets the slow clock-to-output
set corner $::env(PART_CORNER)
read_libraries $corner
read_db $build/final.odb

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF is alike at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/psrt_part_$corner.spef
read_spef $build/psrt_part_$corner.spef

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The view is written without port drivers and without derates. The top
# applies its own OCV to the view's arcs.
set ::psrt_timing_view 1
set ::clock_tree_built 1
read_constraints constraints/psrt_part_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

write_timing_model -library_name psrt_part_$corner -cell_name psrt_part $build/psrt_part_$corner.lib

# -----------------------------------------------------------------------------
# Physical view
# -----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/psrt_part.lef
}
