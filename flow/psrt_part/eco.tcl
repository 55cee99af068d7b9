# =============================================================================
# eco.tcl : threshold-voltage ECO of the routed partition
# =============================================================================

# The kit's three flavors of a cell share one layout but for the implant
# layers, so a cell can change flavor on the routed database without any
# change of placement or wiring. This stage repairs setup by such swaps only,
# on the extracted wires of both corners, and changes nothing else.

source flow/psrt_part/load.tcl

set ::clock_tree_built 1
open_stage 5_2_droute {SS FF}
set block [ord::get_db_block]
file mkdir $build/reports

foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_droute.spef
}
report_corners eco-before

# Placement and masters before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# The scan flop is barred from repair, so that no new flop enters the
# netlist. A swap of flavor in place adds none, so it is allowed here.
unset_dont_use [get_lib_cells */SDFHx1_ASAP7_75t_*]

# A faster flavor shortens hold paths too. Cells that drive a pin with less
# than 20 ps of hold slack at either corner keep their flavor.
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < 20} {
      set_dont_touch [get_cells [$inst getName]]
      incr held
      break
    }
  }
}
puts "eco: $held cells near a hold miss keep their flavor"

# A swap marks the cell's nets for the global router, whose incremental
# mode must be open for it (without it the swap crashed in
# grt::GlobalRouter::addDirtyNet on the routed database of run P8B). Pins do
# not move, so the guides it updates are not used again.
global_route -start_incremental -allow_congestion

repair_timing -setup -setup_margin 10 -sequence "vt_swap" -repair_tns 100 -max_passes 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -match_cell_footprint -verbose

# Slew. Global route repairs slew with a 15% margin, yet a few routed nets
# still end over the 320 ps limit of the Liberty files: in run P15 one net,
# u_input.beat_data[4], whose INVx1 in RVT drives 78 um of wire (19.5 fF)
# to both queues' register-file columns, gave 334.2 ps at SS. A faster
# flavor of the driver keeps the cell's layout and wires. Each net whose
# worst pin slew is above 90% of the limit gets its driver one flavor
# faster (R to L, L to SL) until it fits, as long as every pin that the
# driver reaches keeps 20 ps of hold slack at both corners.
set slew_limit  320.0
set slew_target [expr {0.9 * $slew_limit}]
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc faster_flavor {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}
# With two corners loaded, each master has a Liberty cell in both corners'
# libraries. The cell of the first (slow) corner's library must be given,
# or the slow scene times the swapped cell with fast data.
proc slow_lib_cell {master} {
  foreach cell [get_lib_cells */$master] {
    if {[string match *_SS_* [get_name [get_property $cell library]]]} { return $cell }
  }
  error "eco: no slow-corner Liberty cell for $master"
}
proc driver_hold_slack {inst} {
  set worst INF
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}
set slew_fixed 0
set slew_left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set worst [net_worst_slew $net]
  if {$worst <= $slew_target} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [$driver isDoNotTouch]} {
    puts [format "eco: slew %.1f ps on %s, its driver keeps its flavor for hold" $worst [$net getName]]
    incr slew_left
    continue
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts [format "eco: slew %.1f ps on %s, no cell drives it" $worst [$net getName]]
    incr slew_left
    continue
  }
  set start [[$driver getMaster] getName]
  while {$worst > $slew_target} {
    set master [[$driver getMaster] getName]
    set next [faster_flavor $master]
    if {$next eq ""} break
    replace_cell [get_cells [$driver getName]] [slow_lib_cell $next]
    set hold [driver_hold_slack $driver]
    if {$hold ne "INF" && $hold < 20} {
      replace_cell [get_cells [$driver getName]] [slow_lib_cell $master]
      break
    }
    set worst [net_worst_slew $net]
  }
  puts [format "eco: slew of %s now %.1f ps, driver %s from %s to %s" [$net getName] $worst \
    [$driver getName] $start [[$driver getMaster] getName]]
  if {$worst > $slew_target} { incr slew_left } else { incr slew_fixed }
}
puts "eco: $slew_fixed nets brought under [format %.0f $slew_target] ps by flavor, $slew_left left over it"

global_route -end_incremental -allow_congestion

# Any other change than a flavor in place would need a new route
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new instance $name"
  }
  lassign [dict get $before $name] master x y orient
  set now [[$inst getMaster] getName]
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: $name moved"
  }
  if {$now ne $master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base_before
    regsub {_ASAP7_75t_(SL|L|R)$} $now {} base_now
    if {$base_before ne $base_now} {
      error "eco: $name changed from $master to $now, not only in flavor"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before] || [llength [$block getNets]] != $nets_before} {
  error "eco: instances or nets were added or removed"
}
puts "eco: $swapped cells changed flavor"

# The session's own figures after the swaps come from the extracted wires
# again: in run P16 the parasitics that were left after the slew swaps
# and the end of incremental routing read -292.9 ps at SS, where the
# final stage's new extraction of the same swaps read +10.1 ps.
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_droute.spef
}
report_corners eco-after
report_vt_mix eco

# -----------------------------------------------------------------------------
# Swaps on the routed database
# -----------------------------------------------------------------------------

# The swaps are applied to a fresh copy of the routed database, because
# ending the global router's incremental mode took the wires off every net
# of a swapped cell (503 open nets after 177 swaps in run P12). A swap
# within one footprint needs no new wire.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_2_droute.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [lindex [dict get $before [$inst getName]] 0]} continue
  set copy [$routed_block findInst [$inst getName]]
  if {$copy eq "NULL" || ![$copy swapMaster [$routed findMaster $master]]} {
    error "eco: [$inst getName] could not take $master in the routed database"
  }
}
set unrouted 0
foreach net [$routed_block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets without wires in the routed database"
}
odb::write_db $routed $build/5_3_eco.odb
