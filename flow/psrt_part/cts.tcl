# =============================================================================
# cts.tcl : clock tree and timing repair at both corners
# =============================================================================

source flow/psrt_part/load.tcl

open_stage 3_2_dplace {SS FF}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register file write masks
# -----------------------------------------------------------------------------

# Slew repair strung each half-word write mask along the register file's
# pin edge as one chain of up to 29 buffers, -96 ps at global route in run
# P3. Each chain is replaced by a tree of one buffer for every eight pins,
# placed 2 um off the pin edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set chains  {}
set masks   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [string match load_slew* [[$driver getInst] getName]]} {
      lappend chains [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    dict lappend masks [$net getName] $iterm
  }
}
if {[llength $chains]} {
  remove_buffers {*}[lsort -unique $chains]
}

set micron      [$block getDbUnitsPerMicron]
set mask_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set branch      0
dict for {name pins} $masks {
  set root [$block findNet $name]
  set macro [[lindex $pins 0] getInst]
  set box [$macro getBBox]
  set placed {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $y $x $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set group [lrange $placed $first [expr {$first + 7}]]
    set y [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set x [lindex $group 0 1]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - 2 * $micron : $x + 2 * $micron}]

    set buffer [odb::dbInst_create $block $mask_buffer mask_buffer_$branch]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block mask_net_$branch]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr branch
  }
}
puts "cts: [llength [lsort -unique $chains]] chain buffers on [dict size $masks] write masks replaced by $branch buffers"
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Register file clocks off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the register files a macro tree of their own,
# clocked apart from the flops. Their clock pins are taken off before the
# tree is built and hung on the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Register files beside the register leaves
# -----------------------------------------------------------------------------

# Both clock pins of a register file load 50 fF, ten times a leaf's flops,
# and on a leaf net they made that leaf 30 ps late. Each register file gets
# a leaf buffer of its own instead, fed from the net that feeds the nearest
# register leaf, so that it sits at the depth of the flops.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaves $net [$iterm getInst] }
  }
}
if {![dict size $leaves]} {
  error "cts: no register leaf found"
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach {rclk wclk} $macro_pins {
  set macro [$rclk getInst]
  lassign [$rclk getAvgXY] found pin_x pin_y
  set best ""
  dict for {net driver} $leaves {
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
  }
  set feed [[[lindex $best 1] findITerm A] getNet]

  set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_$name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed

  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  $wclk connect $net
  puts [format "cts: %s clocked by %s from %s" [$macro getName] [$buffer getName] [$feed getName]]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Propagated clocks
# -----------------------------------------------------------------------------

# The port budgets now count from the mean register arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

file mkdir $build/reports
report_clock_tree $build/reports/cts_latency_before_repair.rpt
report_corners cts-tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_clock_tree $build/reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt

report_corners cts
report_vt_mix cts
report_design_area
puts "cts: [llength [$block getInsts]] instances"

save_stage 4_1_cts
