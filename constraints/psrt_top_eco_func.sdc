# ============================================================================
# psrt_top_eco_func.sdc : functional mode constraints, ECO revision
# ============================================================================

set_units -time ps -capacitance fF

set period 1250

# ----------------------------------------------------------------------------
# gpu_clk
# ----------------------------------------------------------------------------

create_clock -name gpu_clk -period $period [get_ports gpu_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -hold  10 [get_clocks gpu_clk]

# Functional mode: the clock multiplexer passes gpu_clk and every scan flop
# takes its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival gpu_clk]

# ----------------------------------------------------------------------------
# Core links
# ----------------------------------------------------------------------------

set core_in  [get_ports -filter "direction == input"  core*]
set core_out [get_ports -filter "direction == output" core*]
# Inputs held to 560 ps, since the revised floorplan lengthens the core routes
set_input_delay  {*}$outside -max 560 $core_in
set_input_delay  {*}$outside -min 0   $core_in
set_output_delay {*}$outside -max 500 $core_out
set_output_delay {*}$outside -min 0   $core_out

# ----------------------------------------------------------------------------
# Distributor link
# ----------------------------------------------------------------------------

set dst_in  [get_ports -filter "direction == input"  dst_*]
set dst_out [get_ports -filter "direction == output" dst_*]
set_input_delay  {*}$outside -max 625 $dst_in
set_input_delay  {*}$outside -min 0   $dst_in
set_output_delay {*}$outside -max 625 $dst_out
set_output_delay {*}$outside -min 0   $dst_out

# ----------------------------------------------------------------------------
# Replay link
# ----------------------------------------------------------------------------

set rp_in  [get_ports -filter "direction == input"  rp_*]
set rp_out [get_ports -filter "direction == output" rp_*]
set_input_delay  {*}$outside -max 812 $rp_in
set_input_delay  {*}$outside -min 0   $rp_in
set_output_delay {*}$outside -max 812 $rp_out
set_output_delay {*}$outside -min 0   $rp_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_budget [expr {0.4 * $period}]
set scan_in_ports  [get_ports -filter "direction == input"  scan_*]
set scan_out_ports [get_ports -filter "direction == output" scan_*]
set_input_delay  {*}$outside -max $scan_budget $scan_in_ports
set_input_delay  {*}$outside -min 0            $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0            $scan_out_ports

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, which takes
# any arrival. Its wire is bounded to one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
