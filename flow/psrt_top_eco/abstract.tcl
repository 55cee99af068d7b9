# ============================================================================
# abstract.tcl : top LEF and Liberty of one revision and corner
# ============================================================================

source flow/psrt_top/corners.tcl
set ::clock_tree_built 1

# One corner per session, because with several corners loaded every view
# gets the slow clock-to-output
set corner $::env(TOP_CORNER)
read_corners $corner
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The view is written without derates and without a driver on the clock
# ports, whose cell would enter every arc. The integrator applies its own.
unset_timing_derate
set_input_transition 0 [get_ports {gpu_clk scan_clk}]

write_timing_model -library_name psrt_top_$corner -cell_name psrt_top $build/psrt_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/psrt_top.lef
}
