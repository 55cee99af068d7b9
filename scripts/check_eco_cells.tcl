# ============================================================================
# check_eco_cells.tcl : cells added or moved by the ECO per level
# ============================================================================

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Placed cells without fill, decap and taps
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Added and moved cells of one level against its share of the base's cells
proc compare {level base_path eco_path percent} {
  set base [placed_cells [open_block $base_path]]
  set eco  [placed_cells [open_block $eco_path]]
  set added 0
  set moved 0
  set resized 0
  dict for {name state} $eco {
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    set before [dict get $base $name]
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
      incr moved
    } elseif {[lindex $before 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  set removed 0
  dict for {name state} $base {
    if {![dict exists $eco $name]} {
      incr removed
    }
  }
  set limit [expr {int($percent * [dict size $base] / 100.0)}]
  set pass [expr {$added + $moved <= $limit && $removed == 0}]
  puts [format "%-9s %6d cells, %4d added, %4d moved, %4d resized in place, %d removed, limit %d (%.0f%%): %s" \
    $level [dict size $base] $added $moved $resized $removed $limit $percent [expr {$pass ? "pass" : "fail"}]]
  return $pass
}

set pass [compare top $::env(ECO_BASE_DB) $::env(ECO_DB) 3]
set pass [expr {[compare partition $::env(ECO_PART_BASE_DB) $::env(ECO_PART_DB) 1] && $pass}]
if {!$pass} {
  puts "CELLS FAIL"
  exit 1
}
puts "CELLS PASS"
