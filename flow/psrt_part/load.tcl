# =============================================================================
# load.tcl : libraries and databases of the partition stages
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(PART_BUILD)

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

# Corner names follow the kit's Liberty files (SS, TT, FF)
proc read_libraries {{corner SS}} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A constraint that matches nothing stops the flow
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages line]} {
    error "$sdc matches nothing: $line"
  }
}

# -----------------------------------------------------------------------------
# Stage database in and out
# -----------------------------------------------------------------------------

proc open_stage {name {corner SS}} {
  global platform build
  read_libraries $corner
  read_db $build/$name.odb
  read_constraints constraints/psrt_part_func.sdc
  source $platform/setRC.tcl
  set_dont_use $::env(PART_DONT_USE)
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
