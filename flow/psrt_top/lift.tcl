# ============================================================================
# lift.tcl : window loop nets moved off the lowest routing layers
# ============================================================================

# The global router assigns layers by congestion, not by resistance, and it
# keeps long runs low where it can. In run T20 the last net of the window
# loop into u_part7/pop_count[0] (fix_net_312946, from the repeater of the
# loop repair stage) ran 89.7 um on M2 and 14.2 um on M3, and the first two
# nets out of u_part0/win_head_tag[9] ran 27 and 33 um on M2. The
# platform's wire values give M2 46 ohm and M3 36 ohm a micron, against 20
# on M4 and M5 and 12 on M6 and M7, so the 90 um of M2 alone hold about
# 35 ps of distributed RC delay, where M6 would hold about 9 ps (plan,
# section 10.2).
#
# This stage finds each top signal net that a setup path with less than
# LIFT_SLACK_MARGIN ps of slack (40 by default) runs through and whose
# guides hold more than LIFT_MIN_LOW um (15 by default) on M2 and M3. Each
# such net loses its wire and is routed again, by the global router on M4 to
# M7 (the pins keep their access guides on the lower layers) and then by the
# detailed router, while every other wire stays as routed. No cell is added,
# moved or resized, so the stage changes no netlist and no placement.
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set input  $::env(LIFT_INPUT)
set output $::env(LIFT_OUTPUT)
open_stage $input {SS FF} 1

set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build/$input.spef
}
report_slack lift-before {SS FF}

set slack_margin 40.0
if {[info exists ::env(LIFT_SLACK_MARGIN)] && $::env(LIFT_SLACK_MARGIN) ne ""} {
  set slack_margin $::env(LIFT_SLACK_MARGIN)
}
set min_low 15.0
if {[info exists ::env(LIFT_MIN_LOW)] && $::env(LIFT_MIN_LOW) ne ""} {
  set min_low $::env(LIFT_MIN_LOW)
}
set low_layers {M2 M3}

# Length of a net's guides on each layer, in um. A guide is one global
# routing cell wide, and a guide of one cell only reaches a pin, so a
# guide's run is its longer side less its shorter side.
proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [ord::dbu_to_microns $length]
  }
  return $lengths
}

proc low_length {lengths} {
  global low_layers
  set sum 0.0
  foreach layer $low_layers {
    if {[dict exists $lengths $layer]} {
      set sum [expr {$sum + [dict get $lengths $layer]}]
    }
  }
  return $sum
}

# ----------------------------------------------------------------------------
# Nets to lift
# ----------------------------------------------------------------------------

set selected {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set inst [$driver getInst]
  set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $slack_margin} continue
  set lengths [guide_lengths $net]
  set low [low_length $lengths]
  if {$low <= $min_low} continue
  lappend selected [list $net $slack $low $lengths]
}
foreach entry $selected {
  lassign $entry net slack low lengths
  puts [format "lift: %s slack %.1f ps, %.1f um of guides on M2 and M3 (%s)" [$net getName] $slack $low $lengths]
}
puts "lift: [llength $selected] nets under $slack_margin ps of slack with more than $min_low um on M2 and M3"

if {[llength $selected] == 0} {
  write_db $build/$output.odb
  exit
}

# ----------------------------------------------------------------------------
# Global route of the selected nets on M4 to M7
# ----------------------------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The global router routes only the nets that it is given and that hold no
# wire, and it leaves the guides of every other net as they are. It counts
# no other net's wires against its capacities, so congestion on M4 to M7 is
# left to the detailed router.
# The nets go to the router as database objects, since set_nets_to_route
# reads their names as patterns.
foreach entry $selected {
  set net [lindex $entry 0]
  odb::dbWire_destroy [$net getWire]
  grt::add_net_to_route $net
}
set_routing_layers -signal M4-M7 -clock M4-M7
global_route -allow_congestion
set_routing_layers -signal M2-M7 -clock M4-M7

set lifted 0
set still_low {}
foreach entry $selected {
  lassign $entry net slack low_before
  set lengths [guide_lengths $net]
  set low [low_length $lengths]
  puts [format "lift: %s now %.1f um on M2 and M3 (was %.1f; %s)" [$net getName] $low $low_before $lengths]
  if {$low <= $min_low} {
    incr lifted
  } else {
    lappend still_low [$net getName]
  }
}
puts "lift: $lifted of [llength $selected] nets now within $min_low um on M2 and M3"
if {[llength $still_low]} {
  error "lift: still on M2 and M3 after the global route: $still_low"
}

# Nothing but wires may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    error "lift: new instance $name"
  }
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "lift: $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  error "lift: instances were removed"
}

# ----------------------------------------------------------------------------
# Detailed route of the selected nets
# ----------------------------------------------------------------------------

# The router routes the nets without wires along their new guides and keeps
# every other wire. A marker's signal nets lose their wires and are routed
# again, twice at most.
set reports $build/reports
file mkdir $reports
set_thread_count $::env(TOP_THREADS)
proc route_lifted {reports} {
  detailed_route \
    -output_drc      $reports/lift_drc.rpt \
    -droute_end_iter 30 \
    -verbose         1
}
route_lifted $reports
set violations [drt::detailed_route_num_drvs]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set file [open $reports/lift_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set cleared 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "lift: $violations markers, $cleared signal nets under them routed again"
  route_lifted $reports
  set violations [drt::detailed_route_num_drvs]
}
puts "lift: $violations routing violations"
if {![design_is_routed]} {
  error "lift: the design has unrouted nets"
}
write_db $build/$output.odb
