# ============================================================================
# chain.tcl : buffer chains of the window loop rebuilt for the upper layers
# ============================================================================

# The placement stage buffers every net longer than 40 um (repair_design
# -max_wire_length 40), timed with the kit's average signal wire of about
# 32 ohm and 0.17 fF a micron. A window loop net that runs 100 to 200 um
# along the spine so became a chain of single-load buffers 20 to 38 um
# apart: in run T22 u_part4/win_head_tag[14] reaches its pop slice through
# six buffers in 165 ps, two of them BUFx2, and u_part1's chain into
# u_part4's pop slice holds four. The layer stage has since put those nets
# on M4 to M7, with 12 to 20 ohm a micron, where one strong buffer drives
# 80 um (15 fF, under the 23 fF limit) in about a third of that time
# (plan, section 10.2).
#
# This stage finds each chain of the window loop (from a partition's win_
# output or into a partition's pop_ input) of at least CHAIN_MIN_BUFFERS
# buffers (3 by default) whose inner nets each have one load and whose
# outputs have less than CHAIN_SLACK_MARGIN ps (30 by default) of setup
# slack against the views. Clock nets are left out. It keeps the first and the last buffer, takes the inner ones out
# and puts in as many BUFx12f as the run from the first buffer's output to
# the last buffer's input needs for segments of at most CHAIN_SEGMENT um
# (80 by default), evenly along that run. The first buffer becomes a
# BUFx12f if it is weaker. Only the new and resized cells are legalized,
# only the chains' nets are routed again (globally on M4 to M7, then in
# detail), and every other cell and wire stays as it was.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/edit.tcl
set ::clock_tree_built 1
set input  $::env(CHAIN_INPUT)
set output $::env(CHAIN_OUTPUT)
set corners {SS FF}
open_stage $input $corners 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spef  $build/$input.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack chain-before $corners

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set slack_margin [setting CHAIN_SLACK_MARGIN 30.0]
set min_buffers  [setting CHAIN_MIN_BUFFERS 3]
set segment      [expr {[setting CHAIN_SEGMENT 80.0] * $dbu}]
set repeater     [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set strong       {BUFx12f BUFx16f BUFx24}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_iterm {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {$found ne ""} { return "" }
      set found $iterm
    }
  }
  return $found
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Buffers of the top whose output has less than the margin of setup slack
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
  set out [output_iterm $inst]
  set in  [input_iterm $inst]
  if {$out eq "" || $in eq "" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} continue
  if {[[$out getNet] getSigType] eq "CLOCK" || [[$in getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins -quiet [$inst getName]/[[$out getMTerm] getName]]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $slack_margin} continue
  dict set candidates [$inst getName] $slack
}

# A buffer continues a chain when its input net has it as its only load
# and is driven by another candidate buffer
proc chain_next {inst} {
  global candidates
  set net [[output_iterm $inst] getNet]
  if {[llength [$net getBTerms]]} { return "" }
  set loads [sinks $net]
  if {[llength $loads] != 1} { return "" }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $candidates [$next getName]]} { return "" }
  return $next
}

# A chain of the window loop starts at a partition's win_ output or ends
# at a partition's pop_ input. Scan, core link and replay chains stay as
# they are, and so does the clock tree.
proc partition_pin {net pattern direction} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match $pattern [[$iterm getMTerm] getName]]
        && (($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal]))} {
      return 1
    }
  }
  return 0
}

proc in_window_loop {chain} {
  set head [[input_iterm [lindex $chain 0]] getNet]
  set tail [[output_iterm [lindex $chain end]] getNet]
  return [expr {[partition_pin $head win_* output] || [partition_pin $tail pop_* input]}]
}

set chains {}
dict for {name slack} $candidates {
  set inst [$block findInst $name]
  set net [[input_iterm $inst] getNet]
  set source [driver $net]
  if {$source ne "" && [dict exists $candidates [[$source getInst] getName]]
      && [llength [sinks $net]] == 1 && ![llength [$net getBTerms]]} continue
  set chain [list $inst]
  while {[set next [chain_next [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  if {[llength $chain] >= $min_buffers && [in_window_loop $chain]} {
    lappend chains $chain
  }
}
set chains [lsort -command {apply {{a b} {
  global candidates
  expr {[dict get $candidates [[lindex $a end] getName]] < [dict get $candidates [[lindex $b end] getName]] ? -1 : 1}
}}} $chains]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set before  [snapshot]
set edited  {}
set removed 0
set added   0
set resized 0
set index   0
foreach chain $chains {
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  lassign [center [output_iterm $first]] x0 y0
  lassign [center [input_iterm $last]] x1 y1
  set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($run) / $segment)) - 1)}]
  set inner [lrange $chain 1 end-1]
  set description [join [lmap inst $chain {format "%s %s (%.1f, %.1f)" [$inst getName] \
    [[$inst getMaster] getName] [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]}] ", "]
  if {$count >= [llength $inner]} {
    puts [format "chain: kept, %d buffers over %.1f um need %d repeaters: %s" \
      [llength $chain] [microns $run] $count $description]
    continue
  }
  puts [format "chain: slack %.1f ps, %d buffers over %.1f um become %d: %s" \
    [dict get $candidates [$last getName]] [llength $chain] [microns $run] [expr {$count + 2}] $description]

  # The last buffer's input moves to the first buffer's output net, and the
  # inner buffers and their nets go
  set head_net [[output_iterm $first] getNet]
  set tail_pin [input_iterm $last]
  $tail_pin disconnect
  foreach inst $inner {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  lappend edited $head_net

  set strength [regsub {_ASAP7.*} [[$first getMaster] getName] {}]
  if {$strength ni $strong} {
    $first swapMaster $repeater
    incr resized
  }

  # Repeaters evenly along the run, each on the row under its point
  set from $head_net
  for {set j 1} {$j <= $count} {incr j} {
    set fraction [expr {double($j) / ($count + 1)}]
    set x [expr {round($x0 + $fraction * ($x1 - $x0)) - [$repeater getWidth] / 2}]
    set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "chain: no row at ([microns $x], [microns $y]) um"
    }
    set name chain_repeater_$index
    set inst [odb::dbInst_create $block $repeater $name]
    set net  [odb::dbNet_create $block chain_net_$index]
    incr index
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lappend edited $net
    set from $net
    incr added
  }
  $tail_pin connect $from
}
puts "chain: [llength $chains] chains found, $removed buffers taken out, $added repeaters added, $resized first buffers resized"

if {![llength $edited]} {
  write_db $build/$output.odb
  exit
}

global_connect
lassign [legalize_changed $before] changed cleared
puts "chain: [dict size $changed] cells legalized, $cleared fill cells taken out"

# ----------------------------------------------------------------------------
# Global route of the chains' nets on M4 to M7
# ----------------------------------------------------------------------------

set rerouted [clear_changed_wires $changed $edited]
dict for {name net} $rerouted {
  grt::add_net_to_route $net
}
set_routing_layers -signal M4-M7 -clock M4-M7
global_route -allow_congestion
set_routing_layers -signal M2-M7 -clock M4-M7
puts "chain: [dict size $rerouted] nets routed again"

# The changed nets are timed on their global route, every other net on its
# extracted wire
read_eco_wires $spef $rerouted $corners -global_routing
report_slack chain-global $corners
report_checks -path_delay max -group_path_count 5 -corner SS -fields {slew cap fanout} -digits 1 \
  > $build/reports/chain_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF -fields {slew cap fanout} -digits 1 \
  > $build/reports/chain_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/chain_electrical.rpt
puts "chain: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# ----------------------------------------------------------------------------
# Detailed route of the chains' nets
# ----------------------------------------------------------------------------

filler_placement $fillers
check_placement -verbose
global_connect

# The router routes the nets without wires along their new guides and keeps
# every other wire. The signal nets under a marker lose their wires and are
# routed again, twice at most.
set reports $build/reports
set_thread_count $::env(TOP_THREADS)
proc route_chains {reports} {
  detailed_route \
    -output_drc      $reports/chain_drc.rpt \
    -droute_end_iter 30 \
    -verbose         1
}
route_chains $reports
set violations [drt::detailed_route_num_drvs]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set file [open $reports/chain_drc.rpt]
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
  puts "chain: $violations markers, $cleared signal nets under them routed again"
  route_chains $reports
  set violations [drt::detailed_route_num_drvs]
}
puts "chain: $violations routing violations"
if {![design_is_routed]} {
  error "chain: the design has unrouted nets"
}
write_db $build/$output.odb
