# ============================================================================
# rc.tcl : kit wire RC scaled to the top's extraction
# ============================================================================

# The kit's values come from other designs. On T27's routed top the
# extraction gave 1.24 times the wire capacitance of the global route
# estimate and 1.41 times that of the placement estimate, over the 255
# nets of its 40 worst setup paths, so each layer's capacitance is raised
# by the first factor and the placement estimate's wire by the second.
# Resistance was not compared and is left as the kit gives it.
set rc_layer_scale     1.24
set rc_placement_scale 1.41

set file [open $platform/setRC.tcl]
set kit_rc [read $file]
close $file

foreach line [split $kit_rc "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $rc_layer_scale}]
  } elseif {[regexp {^\s*set_layer_rc\s+-layer\s+M1\s} $line]} {
    eval $line
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc -$kind -resistance $resistance \
      -capacitance [expr {$capacitance * $rc_placement_scale}]
  } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    error "rc.tcl: unparsed line of the kit's setRC.tcl: $line"
  }
}
