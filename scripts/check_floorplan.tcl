# =============================================================================
# check_floorplan.tcl : placed partition against its floorplan targets
# =============================================================================

# Usage: CHECK_DB=placed.odb CHECK_START=floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {CHECK_DB CHECK_START} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set middle [expr {$die_x1 / 2.0}]

# -----------------------------------------------------------------------------
# Utilization at the start
# -----------------------------------------------------------------------------

# Cell area over the core less the macros, on the netlist before scan and
# repair
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START)
set start_block [[$start getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
puts [format "utilization at the start %.1f%%" $utilization]
if {abs($utilization - 54.0) > 2.0} {
  fail [format "utilization at the start is %.1f%%, not 54%% +/- 2" $utilization]
}

# -----------------------------------------------------------------------------
# Macros: placement, keep-outs and pin edges
# -----------------------------------------------------------------------------

set keep_out [expr {round(1.0 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected 4"
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  set core_box [$block getCoreArea]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]

  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      fail "row [$row getName] lies within 1 um of $name"
      break
    }
  }

  # The cells on the macro's signal nets must lie on its pin side
  set pins_x 0.0
  set pins 0
  set cells_x 0.0
  set cells 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pins_x [expr {$pins_x + $x}]
    incr pins
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] cx cy
      set cells_x [expr {$cells_x + $cx}]
      incr cells
    }
  }
  if {!$pins || !$cells} {
    fail "$name has no connected signal pins"
    continue
  }
  set centre   [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_side [expr {$pins_x / $pins > $centre ? 1 : -1}]
  set logic    [expr {$cells_x / $cells > $centre ? 1 : -1}]
  puts [format "%s: %s, pins on the %s edge" $name [$macro getOrient] [expr {$pin_side > 0 ? "east" : "west"}]]
  if {$pin_side != $logic} {
    fail "$name faces its pins away from the logic on its nets"
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set window_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set north [expr {[$box yMax] >= $die_y1}]
  set south [expr {[$box yMin] <= 0}]
  switch -glob -- $name {
    VDD - VSS { }
    cl_* {
      if {!$north || $x > $middle} { fail "$name is not on the west half of the north edge" }
    }
    win_* - pop_* {
      if {!$south} { fail "$name is not on the south edge" }
      lappend window_x $x
    }
    default {
      if {!$south} { fail "$name is not on the south edge" }
    }
  }
}
if {[llength $window_x]} {
  set sorted [lsort -real $window_x]
  set span_centre [expr {([lindex $sorted 0] + [lindex $sorted end]) / 2.0}]
  puts [format "window pins from %.1f to %.1f um" [expr {[lindex $sorted 0] / $micron}] [expr {[lindex $sorted end] / $micron}]]
  if {abs($span_centre - $middle) > 0.05 * $die_x1} {
    fail [format "window pins are centred at %.1f um, not at %.1f um" [expr {$span_centre / $micron}] [expr {$middle / $micron}]]
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer M5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# The flow's own setting
set settings [exec cat flow/psrt_part/gplace.tcl]
if {![regexp -line {^set_routing_layers -signal M2-M5 -clock M2-M5$} $settings]} {
  fail "the flow does not hold routing to M5 (set_routing_layers in gplace.tcl)"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, with
# buffers allowed between flops
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_flops $out] }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
    }
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] != 1} break
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$net eq "NULL" || ![reaches_port $net $port]} {
    fail "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  puts "chain $chain: $length flops"
  incr chained $length
}
if {$chained != $flops} {
  fail "chains hold $chained of $flops scan flops"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan: PASS"
