# ============================================================================
# load.tcl : read a stage database, libraries and constraints
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(TOP_BUILD)

source $platform/liberty_suppressions.tcl

# Slow corner views
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_PART_LIB_SLOW)

read_db $build/$input.odb
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]

# Partition that serves core link k, found from the net of core<k>_valid,
# through the port buffer once placement has inserted it
proc partition_of_core {k} {
  set net [[$::block findBTerm core${k}_valid] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "psrt_part"} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "psrt_part"} {
          return [$load getInst]
        }
      }
    }
  }
  error "no psrt_part instance on core${k}_valid"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
