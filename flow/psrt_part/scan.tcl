# =============================================================================
# scan.tcl : replace every register by its scan flop
# =============================================================================

source flow/psrt_part/load.tcl

read_libraries
read_db $build/2_4_grid.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# -----------------------------------------------------------------------------
# DFFHQN to SDFH
# -----------------------------------------------------------------------------

# SDFH has QN only, like DFFHQN, so the functional netlist keeps its
# polarity. The scan inputs are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

global_connect

# -----------------------------------------------------------------------------
# Registers left without scan
# -----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped registers replaced by scan flops"
if {[llength $plain]} {
  error "scan: registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}

save_stage 2_5_scan
