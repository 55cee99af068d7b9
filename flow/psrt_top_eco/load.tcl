# ============================================================================
# load.tcl : databases and views of the ECO revision
# ============================================================================

# The corner views, stage reports and partition clock procedures of the
# base flow serve the ECO unchanged
source flow/psrt_top/corners.tcl
set ::clock_tree_built 1

set start $::env(ECO_START)
file mkdir $build/reports

# Database at one or more corners, with the constraints of the revision
proc open_eco {database corners} {
  global platform sdc
  read_corners $corners
  read_db $database
  read_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_propagated_clock [all_clocks]
  free_scan_enable
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Partition of core link k, found through the port buffer of core<k>_valid
proc partition_of_core {k} {
  set block [ord::get_db_block]
  set net [[$block findBTerm core${k}_valid] getNet]
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal]} continue
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          return [$load getInst]
        }
      }
    }
  }
  error "no partition on core${k}_valid"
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
