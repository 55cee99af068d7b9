# ============================================================================
# load.tcl : databases and views of the ECO revision
# ============================================================================

# The corner views, stage reports and partition clock procedures of the
# base flow serve the ECO unchanged
source flow/psrt_top/corners.tcl
source flow/psrt_top/edit.tcl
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


# Fanout cone of rp_ready, from the port to the register inputs. Returns
# the cells of the cone and every net that touches one of them.
proc ready_cone {} {
  set block [ord::get_db_block]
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
  dict for {name flag} $cone_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set cone_nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [list $cone_insts $cone_nets]
}

# Inverters and buffers between the replay output registers and the rp_
# output ports, with every net that touches one of them
proc replay_output_chains {} {
  set block [ord::get_db_block]
  set chain_insts [dict create]
  set chain_nets  [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match rp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne ""} {
      set next ""
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
          }
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [llength $inputs] == 1} {
          dict set chain_insts [$inst getName] 1
          set next [lindex $inputs 0]
        }
      }
      set net $next
    }
  }
  dict for {name flag} $chain_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set chain_nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [list $chain_insts $chain_nets]
}
