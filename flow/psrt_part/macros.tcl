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
# Band in the middle
# -----------------------------------------------------------------------------

# The macro pins are on the west edge in R0. Each queue's banks stand on
# either side of a channel that holds its queue logic, with the pin edges
# facing into it: the outer bank flush with the core edge, so that no short
# row without taps is left beside it. The channel leaves more than 14 um of
# row between the keep-outs, enough for taps.
set macro_width  8.36
set macro_height 33.6
set channel      20.088
set row_pair     0.54

set band_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $macro_height) / 2 / $row_pair) * $row_pair}]

set queue0_outer $core_x0
set queue0_inner [expr {$core_x0 + $macro_width + $channel}]
set queue1_outer [expr {$core_x1 - $macro_width}]
set queue1_inner [expr {$core_x1 - 2 * $macro_width - $channel}]

place_macro -macro_name [dict get $banks 0 0] -location [list $queue0_outer $band_y] -orientation MY
place_macro -macro_name [dict get $banks 0 1] -location [list $queue0_inner $band_y] -orientation R0
place_macro -macro_name [dict get $banks 1 0] -location [list $queue1_outer $band_y] -orientation R0
place_macro -macro_name [dict get $banks 1 1] -location [list $queue1_inner $band_y] -orientation MY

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
