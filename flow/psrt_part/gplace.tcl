# =============================================================================
# gplace.tcl : global placement, scan stitching and placement repair
# =============================================================================

source flow/psrt_part/load.tcl

open_stage 2_5_scan

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M2-M5
# Timing-driven placement is left off: its buffering stops with RSZ-3006 on
# this netlist. Timing is repaired after the chains are stitched. The
# density allows for the site of padding right of each cell.
global_placement -density 0.72 -pad_right 1 -routability_driven

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chain 0 takes the west half of the flops and chain 1 the east half. Each
# runs up and down 5 um columns from west to east.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set half  [expr {[llength $flops] / 2}]

set column [expr {5 * $micron}]
set old_nets {}
foreach chain {0 1} {
  set members [expr {$chain == 0 ? [lrange $flops 0 [expr {$half - 1}]] : [lrange $flops $half end]}]

  set ordered {}
  foreach flop $members {
    lassign $flop x y inst
    set index [expr {$x / $column}]
    lappend ordered [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} { lappend old_nets [$port getNet] }
  $port disconnect
  $port connect $previous
  puts "scan: chain $chain holds [llength $ordered] flops"
}

# The scan outputs were tied low in the netlist
foreach net [lsort -unique $old_nets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} continue
  odb::dbInst_destroy [[lindex $iterms 0] getInst]
  odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port except the clock meets one buffer. buffer_ports skips inputs
# under case analysis, so scan_en gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split" -skip_last_gasp

# Synthesis picks SLVT freely and left 37% of the cells in it (run P1),
# over the specification's 35%, so cells with slack move back to slower Vt
repair_timing -recover_power 100
estimate_parasitics -placement

# Repair buffers join the supplies here
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/gplace_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# Every endpoint is constrained and clocked
check_setup -verbose > $build/reports/gplace_check_setup.rpt
set setup_messages [exec cat $build/reports/gplace_check_setup.rpt]
if {[regexp -line {^Warning: .*$} $setup_messages line]} {
  error "gplace: $line (reports/gplace_check_setup.rpt)"
}

# Every cell and macro is on both supplies
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unpowered]} {
  error "gplace: [llength $unpowered] unconnected supply pins, first [lindex $unpowered 0]"
}

save_stage 3_1_gplace
