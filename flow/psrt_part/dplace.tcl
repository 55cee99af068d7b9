# =============================================================================
# dplace.tcl : legal placement and placed timing
# =============================================================================

source flow/psrt_part/load.tcl

open_stage 3_1_gplace

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/dplace_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/dplace_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/dplace_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Threshold voltage mix of the logic cells
set counts {L 0 R 0 SL 0}
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr logic
  }
}
dict for {vt count} $counts {
  puts [format "dplace: %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $logic}]]
}

save_stage 3_2_dplace
