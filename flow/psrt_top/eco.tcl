# ============================================================================
# eco.tcl : threshold-voltage ECO of the routed top
# ============================================================================

# The kit's three flavors of a cell share one layout but for the implant
# layers, so a cell can change flavor on the routed database without any
# change of placement or wiring. After the repair and its new route, this
# stage repairs setup by such swaps only, on the extracted wires of both
# corners and the current partition views, and changes nothing else. In run
# T13 the new route took 39 ps from the repair's estimate on the slot
# arbiter paths, which a flavor swap recovers without another route.

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 9_1_repair {SS FF} 1

set block [ord::get_db_block]

foreach corner {SS FF} {
  read_spef -corner $corner $build/9_1_repair.spef
}
report_slack eco-before {SS FF}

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
# mode must be open for it. Pins do not move, so the guides it updates are
# not used again.
global_route -start_incremental -allow_congestion

repair_timing -setup -setup_margin 15 -sequence "vt_swap" -repair_tns 100 -max_passes 200 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -match_cell_footprint -verbose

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

report_slack eco-after {SS FF}
write_reports eco

# ----------------------------------------------------------------------------
# Swaps on the routed database
# ----------------------------------------------------------------------------

# The swaps are applied to a fresh copy of the routed database, because
# ending the global router's incremental mode takes the wires off every net
# of a swapped cell (seen on the partition's routed database). A swap within
# one footprint needs no new wire. The copy keeps the partition abstract it
# was routed with; the final stage swaps in the current one.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/9_1_repair.odb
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
odb::write_db $routed $build/9_2_eco.odb
