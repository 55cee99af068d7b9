# ============================================================================
# views.tcl : timing of the final top in one mode and corner
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set mode   $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set sdc    constraints/psrt_top_$mode.sdc
open_stage final $corner
read_spef $build/final.spef

# scan_en is held as sign-off holds it in each mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

set stage final_${mode}_$corner
report_tree $stage $corner
report_slack $stage $corner
write_reports $stage
report_clock_skew
report_clock_min_period

# The SDC as resolved at this corner names the top register that the port
# budgets count from, which flat timing must take as well
write_sdc -no_timestamp $build/reports/final_${mode}_$corner.sdc
if {$corner eq "SS"} {
  write_sdc -no_timestamp $build/final_$mode.sdc
}
