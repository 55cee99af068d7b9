# ============================================================================
# cts.tcl : top clock tree and post-tree timing repair
# ============================================================================

source [file dirname [info script]]/corners.tcl
open_stage 6_place {SS FF} 1

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree builder reads each partition's own latency from its view and
# clocks the partition pins that much earlier than the top's registers
foreach corner {SS FF} {
  puts [format "cts: %s partition clock latency %.1f ps" $corner [view_latency $corner]]
}

# Clock multiplexer ahead of both trees, one size up from synthesis
set clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == output"]]
replace_cell $clock_mux AO21x2_ASAP7_75t_R

# The root nets get no non-default rule, because the global router reruns
# its overflow passes once for each such net
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none \
  -balance_levels \
  -repair_clock_nets

# The tree builder drives four partition clk pins from one buffer, over
# up to 150 um of wire each (240 ps of slew at the pins). Long clock wires
# are buffered every 60 um.
repair_clock_nets -max_wire_length 60

set_propagated_clock [all_clocks]

# Partition pins balanced
set balance [balance_partition_clocks clk_balance -placement]
puts "cts: $balance balance buffers at the partition pins"

# Register tree against the partitions
set delay [balance_register_tree clk_regs_delay]
puts "cts: $delay delay buffers ahead of the register tree"

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_tree cts {SS FF}
report_clock_skew

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable

estimate_parasitics -placement
# No wire length limit here. Placement's timing repair takes out the wire
# buffers that slow the window loop, and a limit of 40 um put them back
# (seven on the worst loop path of run T8, about 200 ps).
repair_design -slew_margin 20
# Setup repair here mends what the tree cost. Each move re-times both
# corners, so a placement that misses by more than 100 ps is sent back to
# placement instead of taking hours here.
set placed_slack [worst_slack max {}]
if {$placed_slack > -100} {
  repair_timing -setup -repair_tns 0 -max_passes 100 -skip_gate_cloning -verbose
} else {
  puts [format "cts: setup repair skipped, worst slack %.1f ps" $placed_slack]
}
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tree cts {SS FF}
report_slack cts {SS FF}
write_reports cts
report_clock_skew
report_design_area

write_db $build/7_cts.odb
