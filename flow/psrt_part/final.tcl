# =============================================================================
# final.tcl : fill, final database, DEF, netlist and routed timing
# =============================================================================

source flow/psrt_part/load.tcl

set ::clock_tree_built 1
open_stage 5_3_eco {SS FF}

set block [ord::get_db_block]
file mkdir $build/reports

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every threshold voltage has its own implant, so each gets its own fill
set fillers {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

save_stage final
write_def $build/final.def

# The netlist leaves out cells without logic (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/psrt_part.v

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

# Each corner reads the extracted wires by itself, because a SPEF read
# once serves only the first corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/final.spef
}

report_clock_tree $build/reports/final_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt

report_corners final
report_vt_mix final
report_design_area
puts "final: [llength [$block getInsts]] instances with fill"
