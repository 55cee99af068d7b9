# =============================================================================
# macros.tcl : register file placement, keep-outs and tap cells
# =============================================================================

source flow/psrt_part/load.tcl

read_libraries
read_db $build/2_1_floorplan.odb

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

# -----------------------------------------------------------------------------
# Banks by queue
# -----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {g_queue\\?\[(\d)\\?\].*u_bank(\d)} $name -> queue bank]} {
    error "macros: no queue and bank in $name"
  }
  dict set banks $queue $bank $name
}
if {[llength [dict keys $banks]] != 2} {
  error "macros: expected two queues of two banks, found $banks"
}

# -----------------------------------------------------------------------------
# Columns at the side edges
# -----------------------------------------------------------------------------

# Each queue's two banks are stacked in one column against a side edge,
# queue 0 in the west and queue 1 in the east, with the pin edges facing
# the core. The macros block M1 to M4, and in a band across the middle
# (runs P3 to P8) they cut every horizontal track and funnelled the
# queue wires through the channels between the banks, where detailed
# routing stalled. The columns leave the middle of the core open and
# centred on its height.
set macro_width  8.36
set macro_height 33.6
set row_pair     0.54

set column_y [expr {$core_y0 + round(($core_y1 - $core_y0 - 2 * $macro_height) / 2 / $row_pair) * $row_pair}]
set upper_y  [expr {$column_y + $macro_height}]

set west_x $core_x0
set east_x [expr {$core_x1 - $macro_width}]

place_macro -macro_name [dict get $banks 0 0] -location [list $west_x $upper_y]  -orientation MY
place_macro -macro_name [dict get $banks 0 1] -location [list $west_x $column_y] -orientation MY
place_macro -macro_name [dict get $banks 1 0] -location [list $east_x $upper_y]  -orientation R0
place_macro -macro_name [dict get $banks 1 1] -location [list $east_x $column_y] -orientation R0

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------

# Rows are cut 1.08 um around each macro. The keep-out stays narrow on the
# pin edge, where the hold buffers of the macro inputs must be placed.
set keep_out 1.08

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

save_stage 2_2_macros
