# ============================================================================
# views.tcl : timing of one revision in one mode and corner
# ============================================================================

source [file dirname [info script]]/load.tcl
set mode   $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set sdc    constraints/psrt_top_eco_$mode.sdc
open_eco $build/final.odb $corner
read_spef $build/final.spef

# scan_en is held as sign-off holds it in each mode
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

set stage final_${mode}_$corner
report_tree $stage $corner
report_slack $stage $corner
write_reports $stage

# Slack of each link against its budget
foreach {group direction pattern} {
  rp_out    output rp_*
  rp_in     input  rp_*
  core_in   input  core*
  core_out  output core*
  dst_in    input  dst_*
  dst_out   output dst_*
} {
  set selected [get_ports -filter "direction == $direction" $pattern]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set line "$stage: $group"
  foreach delay {max min} {
    set paths [find_timing_paths $side $selected -path_delay $delay]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    append line [format "  %s %7s ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
  puts $line
}

# The SDC as resolved at this corner, for flat timing
write_sdc -no_timestamp $build/reports/final_${mode}_$corner.sdc
if {$corner eq "SS"} {
  write_sdc -no_timestamp $build/final_$mode.sdc
}
