# ============================================================================
# edit.tcl : cell and wire edits on a routed top database
# ============================================================================

# Procedures that the stages editing a routed database share: the base's
# chain stage and the ECO revision. Each records the placement before its
# edits, legalizes only the cells that changed, routes only their nets and
# times them on the extracted wires of every net left alone.
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Placement, master and orientation of every instance
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set fillers {}
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fillers ${kind}_ASAP7_75t_$flavor
  }
}

# Every cell and net outside a cone is held for a repair. Returns what
# release frees again.
proc hold_outside {cone_insts cone_nets} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $cone_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Cells added, moved or resized since a snapshot, fill aside
proc changed_cells {before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Legalization of the cells that differ from a snapshot, with every other
# cell locked. Returns the changed cells and the number of fill cells taken
# out.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cleared 0
  set changed [changed_cells $before]

  # The base locks most of its cells, and a repair resizes cells whatever
  # their status. Every changed cell is free to move.
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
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
        incr cleared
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
  return [list $changed $cleared]
}

# Signal nets of the changed cells and of the given nets, by name
proc changed_nets {changed nets} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set found [$net getName] $net
    }
  }
  foreach net $nets {
    dict set found [$net getName] $net
  }
  return $found
}

# The detailed router routes the changed nets again from their new guides.
# The global router takes most of their wires off, the rest go here.
# Returns the nets by name.
proc clear_changed_wires {changed nets} {
  set rerouted [changed_nets $changed $nets]
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}

# Extracted wires of every net that the ECO left alone, and an estimate
# (-placement or -global_routing) of each changed net that the estimator
# sees moved or new. A resized cell keeps its nets' extracted wires.
# read_spef takes all other parasitics away, so both go into one SPEF a
# corner: the extracted one without the estimated nets, whose old wires
# would be read onto their new pins, and the estimator's own SPEF of those
# nets, scaled to the extracted file's units (pF and ohm against fF and
# kOhm).
proc read_eco_wires {spef changed corners estimate} {
  global build
  set reports $build/reports
  estimate_parasitics $estimate -spef_file $reports/estimate.spef
  set replaced [dict create]
  set in [open $reports/estimate_[lindex $corners 0].spef]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> name] && [dict exists $changed [string map {\\ {}} $name]]} {
      dict set replaced [string map {\\ {}} $name] 1
    }
  }
  close $in

  set outputs {}
  foreach corner $corners {
    dict set outputs $corner [open $reports/eco_wires_$corner.spef w]
  }
  set in [open $spef]
  set skip [dict create]
  set section header
  set drop 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [string match "\\*D_NET *" $line]} {
      set section nets
    }
    if {$section eq "map"} {
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $replaced [string map {\\ {}} $name]]} {
        dict set skip $index 1
      }
    } elseif {$section eq "nets"} {
      if {[regexp {^\*D_NET (\S+) } $line -> index]} {
        set drop [dict exists $skip $index]
      }
      if {$drop} {
        if {$line eq "*END"} {
          set drop 0
        }
        continue
      }
    }
    foreach corner $corners {
      puts [dict get $outputs $corner] $line
    }
  }
  close $in

  set estimated 0
  foreach corner $corners {
    set out [dict get $outputs $corner]
    set in [open $reports/estimate_$corner.spef]
    set keep 0
    set part ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
        set keep [dict exists $replaced [string map {\\ {}} $name]]
        if {$keep} {
          puts $out "*D_NET $name [expr {$total * 1e-3}]"
          incr estimated
        }
        continue
      }
      if {!$keep} continue
      if {$line in {*CONN *CAP *RES}} {
        set part $line
      } elseif {$line eq "*END"} {
        set keep 0
      } elseif {$part in {*CAP *RES} && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
        set line $head[expr {$part eq "*CAP" ? $value * 1e-3 : $value * 1e3}]
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $reports/eco_wires_$corner.spef
  }
  puts "eco: extracted wires of all but [dict size $skip] nets, [expr {$estimated / [llength $corners]}] changed nets estimated $estimate"
}
