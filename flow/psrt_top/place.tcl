# ============================================================================
# place.tcl : global and detailed placement with timing repair
# ============================================================================

set input 5_scan
source [file dirname [info script]]/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# At a target density of 0.60 the placer diverges (GPL-0305) on this netlist
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# Every port except the clocks meets one buffer. buffer_ports skips inputs
# under case analysis, so the mode inputs get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en} {
  set cells {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# Window wires cross up to half the die, so long nets are buffered every 40 um
estimate_parasitics -placement
repair_design -max_wire_length 40 -slew_margin 20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare gates for the revised floorplan sit at the spine's east end with
# their inputs tied low. They keep dont_touch so repair leaves them alone.
set lower_top    [[[partition_of_core 7] getBBox] yMax]
set upper_bottom [[[partition_of_core 3] getBBox] yMin]
set east_x       [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu 20.0]}]
set spare_y      [expr {($lower_top + $upper_bottom) / 2}]
set spare_kinds  {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 BUFx2 XOR2x1 AND2x2}
set spares       {}
foreach kind $spare_kinds {
  for {set copy 0} {$copy < 4} {incr copy} {
    set name   spare_${kind}_$copy
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    set tie    [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
    set low    [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set spare  [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$spare findITerm [$mterm getName]] connect $low
      }
    }
    foreach inst [list $tie $spare] {
      $inst setLocation $east_x $spare_y
      $inst setPlacementStatus PLACED
    }
    lappend spares $name ${name}_tie
  }
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
set_dont_touch [get_cells $spares]
puts "place: [expr {[llength $spares] / 2}] spare gates"

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 4000
repair_design -max_wire_length 40 -slew_margin 20
repair_timing -setup -repair_tns 100 -max_passes 4000
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -through [get_pins -hierarchical u_part*/win_*] \
  -to [get_pins -hierarchical u_part*/pop_*] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_window_loop.rpt
report_worst_slack -max
report_tns
report_design_area

# Where the units of the spine landed
foreach unit {u_dst_rx u_owner_table gen_slot u_slot_arbiter u_replay_out spare_
              gen_pop[0 gen_pop[1 gen_pop[2 gen_pop[3 gen_pop[4 gen_pop[5 gen_pop[6 gen_pop[7} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first $unit [string map {\\ {}} [$inst getName]]] != 0} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
  }
  if {$count > 0} {
    puts [format "place: %-14s %6d cells, mean x %7.1f um, mean y %7.1f um" $unit \
      $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

write_db $build/6_place.odb
file copy -force $build/6_place.odb $build/placed.odb

# Window loop into each partition, the worst path of each in its own report
file delete $reports/place_window_parts.rpt
for {set k 0} {$k < 8} {incr k} {
  set loop_pins [get_pins u_part$k/pop_*]
  set loop_end  [lindex [find_timing_paths -path_delay max \
    -through [get_pins -hierarchical u_part*/win_*] -to $loop_pins] 0]
  if {$loop_end eq ""} {
    error "place: no window loop path into u_part$k"
  }
  puts [format "place: window loop into u_part%d, slack %s ps" $k [sta::format_time [$loop_end slack] 1]]
  report_checks -path_delay max -through [get_pins -hierarchical u_part*/win_*] -to $loop_pins \
    -format full_clock_expanded -digits 1 >> $reports/place_window_parts.rpt
}
