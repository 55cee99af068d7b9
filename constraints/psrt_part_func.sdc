# =============================================================================
# psrt_part_func.sdc : partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name gpu_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -hold  10 [get_clocks gpu_clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The timing views are written without drivers, because write_timing_model
# would count the driver into every arc
if {![info exists ::psrt_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gpu_clk]

# Core link
set core_inputs [get_ports {cl_valid cl_slot cl_keep[*] cl_last cl_data[*]}]
set_input_delay  {*}$outside -max 560 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 600 [get_ports {cl_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cl_ready[*]}]

# Window loop
set_output_delay {*}$outside -max 950 [get_ports {win_*}]
set_output_delay {*}$outside -min 0   [get_ports {win_*}]
set_input_delay  {*}$outside -max 950 [get_ports {pop_*}]
set_input_delay  {*}$outside -min 0   [get_ports {pop_*}]

# Reset from a register in the top
set_input_delay  {*}$outside -max 500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan
set scan_budget [expr {0.4 * 1250}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
