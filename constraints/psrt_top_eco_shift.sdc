# ============================================================================
# psrt_top_eco_shift.sdc : scan shift mode constraints, ECO revision
# ============================================================================

set_units -time ps -capacitance fF

set period 10000

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# Shift mode: the clock multiplexer passes scan_clk and every scan flop
# takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Every data port
# ----------------------------------------------------------------------------

set budget [expr {0.4 * $period}]
set data_in [get_ports -filter "direction == input" {core* dst_* rp_* scan_en scan_mode scan_in*}]
set data_out [all_outputs]
set_input_delay  {*}$outside -max $budget $data_in
set_input_delay  {*}$outside -min 0       $data_in
set_output_delay {*}$outside -max $budget $data_out
set_output_delay {*}$outside -min 0       $data_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, which takes
# any arrival. Its wire is bounded to one gpu_clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
