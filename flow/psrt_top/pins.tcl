# ============================================================================
# pins.tcl : top-level pin placement by interface
# ============================================================================

set input 2_floorplan
source [file dirname [info script]]/load.tcl

set die   [$block getDieArea]
set die_x [microns [$die xMax]]

# Spine between the two partition rows
set lower_top    [microns [[[partition_of_core 4] getBBox] yMax]]
set upper_bottom [microns [[[partition_of_core 0] getBBox] yMin]]

# ----------------------------------------------------------------------------
# Core links
# ----------------------------------------------------------------------------

# Each link enters on the outer edge over the west half of its partition
for {set k 0} {$k < 8} {incr k} {
  set box  [[partition_of_core $k] getBBox]
  set west [microns [$box xMin]]
  set mid  [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set edge [expr {$k < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [get_ports core${k}_*] \
    -region $edge:[expr {$west + 1.0}]-[expr {$mid - 1.0}]
}

# ----------------------------------------------------------------------------
# Spine ends
# ----------------------------------------------------------------------------

set spine_low  [expr {$lower_top + 1.0}]
set spine_high [expr {$upper_bottom - 1.0}]
set_io_pin_constraint -pin_names [get_ports {dst_* rst_n scan_en scan_mode scan_in* scan_out*}] \
  -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports rp_*] \
  -region right:$spine_low-$spine_high

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# North edge, in the channel between the partitions of cores 1 and 2
set channel_west [microns [[[partition_of_core 1] getBBox] xMax]]
set channel_east [microns [[[partition_of_core 2] getBBox] xMin]]
set_io_pin_constraint -pin_names [get_ports {gpu_clk scan_clk}] \
  -region top:[expr {$channel_west + 1.0}]-[expr {$channel_east - 1.0}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The east half of the south edge over the last partition stays free for the
# replay pins of the revised floorplan
set last_box  [[partition_of_core 7] getBBox]
set last_mid  [expr {([microns [$last_box xMin]] + [microns [$last_box xMax]]) / 2}]
set last_east [microns [$last_box xMax]]

place_pins \
  -hor_layers M4 \
  -ver_layers M5 \
  -exclude    bottom:$last_mid-$last_east

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach group {core0_ core1_ core2_ core3_ core4_ core5_ core6_ core7_ dst_ rp_ scan_in scan_out scan_en scan_mode rst_n gpu_clk scan_clk} {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string first $group [$bterm getName]] != 0} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  puts [format "pins: %-9s %3d  x %8.3f to %8.3f  y %8.3f to %8.3f" $group [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

write_db $build/3_pins.odb
