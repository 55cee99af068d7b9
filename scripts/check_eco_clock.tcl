# ============================================================================
# check_eco_clock.tcl : clock cells of both revisions compared
# ============================================================================

# Every cell that drives a clock net, with its master, place and orientation
proc clock_cells {block} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set base [clock_cells [open_block $::env(ECO_BASE_DB)]]
set eco  [clock_cells [open_block $::env(ECO_DB)]]
if {![dict size $base]} {
  error "no clock cell in $::env(ECO_BASE_DB)"
}

set faults {}
dict for {name state} $base {
  if {![dict exists $eco $name]} {
    lappend faults "$name is gone"
  } elseif {[dict get $eco $name] ne $state} {
    lappend faults "$name changed from {$state} to {[dict get $eco $name]}"
  }
}
dict for {name state} $eco {
  if {![dict exists $base $name]} {
    lappend faults "$name {$state} is new"
  }
}

puts "clock cells: [dict size $base] in the base, [dict size $eco] in the ECO revision, [llength $faults] differ"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
