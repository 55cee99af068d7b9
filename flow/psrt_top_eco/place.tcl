# ============================================================================
# place.tcl : replay pins, port buffers and enable repair
# ============================================================================

source [file dirname [info script]]/load.tcl
open_eco $start SS
read_spef $::env(ECO_START_SPEF)

set block  [ord::get_db_block]
set before [snapshot]
report_slack eco-start SS

# The global router's incremental mode must be open before the first edit,
# so that it records every net whose pins change
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Enable cone of rp_ready
# ----------------------------------------------------------------------------

# rp_ready reaches the enables of the replay output and skid registers. Its
# cone, from the port to the register inputs, is the only logic that the
# repair may change.
set cone_insts [dict create]
set cone_nets  [dict create]
set front [list [[$block findBTerm rp_ready] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $cone_nets [$net getName]]} continue
  dict set cone_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
    dict set cone_insts [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
puts [format "eco: rp_ready cone of %d cells and %d nets" [dict size $cone_insts] [dict size $cone_nets]]

# Every cell outside the cone is held for the repair, and every net but
# those that touch a cell of the cone
dict for {name flag} $cone_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set cone_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $cone_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The margin stands for the wire that the move of the rp_ready pin adds,
# about 30 ps at SS, which the extracted wires of the base do not hold
set margin 40
if {[info exists ::env(ECO_MARGIN)] && $::env(ECO_MARGIN) ne ""} {
  set margin $::env(ECO_MARGIN)
}
repair_timing -setup -setup_margin $margin -max_passes 100 -skip_last_gasp -skip_buffer_removal -verbose

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_slack eco-repair SS

# ----------------------------------------------------------------------------
# Replay pins
# ----------------------------------------------------------------------------

# Order from the committed file, west to east
set order {}
set file [open [file dirname [info script]]/replay_pins.txt]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order $line
  }
}
close $file

set replay {}
foreach bterm [$block getBTerms] {
  if {[string match rp_* [$bterm getName]]} {
    lappend replay [$bterm getName]
  }
}
if {[lsort $replay] ne [lsort $order] || [llength [lsort -unique $order]] != [llength $order]} {
  error "eco: the pin order file does not list each rp_ port once"
}

# Span centred on the east half of the last partition, at ten M5 tracks
set die_x   [microns [[$block getDieArea] xMax]]
set box     [[partition_of_core 7] getBBox]
set east_x  [microns [$box xMax]]
set half_x  [expr {([microns [$box xMin]] + $east_x) / 2}]
set tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set origin  [microns [lindex $tracks 0]]
set step    [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set pitch   [expr {10 * $step}]
set centre  [expr {($half_x + $east_x) / 2}]
set first   [expr {$centre - ([llength $order] - 1) * $pitch / 2}]
set first   [expr {$origin + round(($first - $origin) / $step) * $step}]
set last    [expr {$first + ([llength $order] - 1) * $pitch}]

# The pins keep the size of the core pins on the same edge, and clear of
# them by at least 1 um
set core_east 0.0
foreach bterm [$block getBTerms] {
  if {![string match core7_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set core_east [expr {max($core_east, [microns [[$bpin getBBox] xMax]])}]
    set pin_box [$bpin getBBox]
  }
}
set pin_size [list [microns [$pin_box dx]] [microns [$pin_box dy]]]
if {$first < 0.75 * $die_x || $last > $die_x || $first - $core_east < 1.0} {
  error [format "eco: replay span %.3f to %.3f um leaves the east quarter or meets core7 (%.3f um)" $first $last $core_east]
}

set x $first
foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "eco: %d replay pins on the south edge, x %.3f to %.3f um, pitch %.3f um" \
  [llength $order] $first $last $pitch]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each replay port buffer moves into the second row below the partition,
# over its pin. Fill under the strip comes out first.
set dbu     [$block getDbUnitsPerMicron]
set row     [lindex [$block getRows] 1]
set row_y   [[$row getBBox] yMin]
set strip_x0 [expr {round(($first - 3.0) * $dbu)}]
set strip_x1 [expr {round(($last + 3.0) * $dbu)}]
set strip_y1 [expr {round(4.32 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $strip_x0 && [$box xMin] < $strip_x1 && [$box yMin] < $strip_y1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

set site [[$row getSite] getWidth]
set port_buffers {}
foreach name $order {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "eco: $name has no single port buffer"
  }
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set x [expr {($pin_x - [[$inst getMaster] getWidth] / 2) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  lappend port_buffers [$inst getName]
}
puts "eco: [llength $port_buffers] port buffers moved to their pins, $removed fill cells taken out"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that the repair added, resized or moved, and the port buffers
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}

# Fill within 3 um of a changed cell comes out, so that the legalizer finds
# room next to it. Changed cells are looked up in 10 um bins.
set bin [expr {10 * $dbu}]
set near [dict create]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  for {set i [expr {([$box xMin] - 3 * $dbu) / $bin}]} {$i <= ([$box xMax] + 3 * $dbu) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - 3 * $dbu) / $bin}]} {$j <= ([$box yMax] + 3 * $dbu) / $bin} {incr j} {
      dict lappend near $i,$j [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
        [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $near $key]} continue
  foreach area [dict get $near $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every cell outside the changed set stands where it stood
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || [dict exists $changed $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: $name moved in legalization"
  }
}

set added 0
set moved 0
foreach name [dict keys $changed] {
  if {[dict exists $before $name]} { incr moved } else { incr added }
}
puts "eco: $added cells added, $moved cells moved or resized, $removed fill cells taken out"

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -allow_congestion

# The detailed router routes the changed nets again from their new guides.
# The global router takes most of their wires off, the rest go here.
set rerouted {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach name $order {
  set net [[$block findBTerm $name] getNet]
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets to route again"

set file [open $build/reports/eco_changed.txt w]
puts $file "cells [lsort [dict keys $changed]]"
puts $file "nets [lsort [dict keys $rerouted]]"
close $file

write_db $build/1_place.odb
