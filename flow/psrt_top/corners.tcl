# ============================================================================
# corners.tcl : corner views and tree reports of the later stages
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(TOP_BUILD)
set sdc      $::env(TOP_SDC)

source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit corners by the names of its Liberty files, with the partition view of
# each. With more than one corner each gets a scene named like the corner.
set corner_views [dict create \
  SS $::env(TOP_PART_LIB_SLOW) \
  FF $::env(TOP_PART_LIB_FAST) \
  TT $::env(TOP_PART_LIB_TYPICAL)]

proc read_corners {corners} {
  global platform corner_views
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach {kind date} $cell_libs {
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date
      }
    }
    read_liberty {*}$scene [dict get $corner_views $corner]
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

# scan_en is left free in the flow, so that hold repair also sees the scan
# shift paths that the functional mode holds off by case analysis. Its own
# paths are not timed, because it is static in every mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The placed database holds the partition abstract that synthesis read. The
# tree, global route and repair stages swap in the current one, so that
# routing sees the partition's present pins and obstructions. It is read
# from a copy, because a LEF library takes the name of its file and
# psrt_part is taken. The copy stays out of the DEF's folder, since the GDS
# merge reads every LEF there and stops on a second psrt_part.
proc load_partition_view {} {
  global build
  set lef $::env(TOP_PART_LEF)
  set old [[ord::get_db] findMaster psrt_part]
  set library psrt_part_view
  for {set copy 2} {[[ord::get_db] findLib $library] ne "NULL"} {incr copy} {
    set library psrt_part_view$copy
  }
  file mkdir $build/partition_views
  file copy -force $lef $build/partition_views/$library.lef
  read_lef -library $build/partition_views/$library.lef
  set new [[[ord::get_db] findLib $library] findMaster psrt_part]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old && ![$inst swapMaster $new]} {
      error "[$inst getName] does not take the abstract of $lef"
    }
  }
  odb::dbMaster_destroy $old
  check_partition_pins $new
}

# The kit's M3 and M4 take only the widths of their width tables (M3 18,
# 90, 162 nm and so on), so the detailed router finds no access point on a
# pin of any other width (DRT-0073). Such a pin is reported here.
proc check_partition_pins {master} {
  set bad {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set narrow [expr {min([$box getDX], [$box getDY])}]
        if {$narrow != [$layer getWidth]} {
          lappend bad "[$mterm getName] ([$layer getName], [expr {$narrow / 1000.0}] um)"
        }
      }
    }
  }
  if {[llength $bad]} {
    error "[llength $bad] partition pins are not of their layer's width, first [lrange $bad 0 4]"
  }
}

# After the tree the SDC counts port budgets from the mean register arrival.
# Clock nets are routed on M4 and above, whose resistance is close to the
# M5 value that the tree was built and balanced with.
proc open_stage {name corners {partition_view 0}} {
  global platform build sdc
  read_corners $corners
  read_db $build/$name.odb
  if {$partition_view} {
    load_partition_view
  }
  read_sdc $sdc
  source [file dirname [info script]]/rc.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    free_scan_enable
  }
}

# ----------------------------------------------------------------------------
# Partition clock latency
# ----------------------------------------------------------------------------

# A view gives the partition's own insertion as max_clock_tree_path on clk
proc view_latency {corner} {
  global corner_views
  set view [dict get $corner_views $corner]
  set file [open $view]
  set on_clk  0
  set arc     ""
  set latency {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
      set on_clk [expr {$name eq "clk"}]
    } elseif {$on_clk && [regexp {timing_type\s*:\s*(\w+)} $line -> arc]} {
    } elseif {$on_clk && $arc eq "max_clock_tree_path" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
      lappend latency $value
    }
  }
  close $file
  if {![llength $latency]} {
    error "$view gives no max_clock_tree_path on clk"
  }
  return [tcl::mathfunc::max {*}$latency]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Latest (max) or earliest (min) rising clock arrival at a pin, by corner
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner]
        || ($side eq "max" && $time > [dict get $found $corner])
        || ($side eq "min" && $time < [dict get $found $corner])} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Latest arrival at the partition clk pins and at the top's registers, and
# the spread over every register of the block once the partition's own
# latency is added. Insertion is the latest arrival with the late derate.
proc report_tree {stage corners} {
  find_timing_paths -path_delay max
  set groups [dict create partition {} register {}]
  foreach pin [all_registers -clock_pins] {
    set group [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "psrt_part" ? "partition" : "register"}]
    dict lappend groups $group $pin
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? $corner : "default"}]
    set ends {}
    dict for {group pins} $groups {
      set late {}
      foreach pin $pins {
        lappend late [dict get [clock_arrival $pin max] $scene]
      }
      set first [tcl::mathfunc::min {*}$late]
      set last  [tcl::mathfunc::max {*}$late]
      set internal [expr {$group eq "partition" ? [view_latency $corner] : 0.0}]
      puts [format "%s: %s %-9s %4d pins, arrival %6.1f to %6.1f ps, with own latency %6.1f to %6.1f ps" \
        $stage $corner $group [llength $pins] $first $last \
        [expr {$first + $internal}] [expr {$last + $internal}]]
      lappend ends [expr {$first + $internal}] [expr {$last + $internal}]
    }
    puts [format "%s: %s block registers %6.1f to %6.1f ps, skew %5.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] \
      [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]]
  }
}

proc worst_slack {side scene} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side {*}$scene] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_slack {stage corners} {
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    puts [format "%s: %s setup %7.1f ps, hold %7.1f ps" $stage $corner \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
  report_tns
}

proc write_reports {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree reaches the partitions beside the root up to 63 ps before the
# end partitions (run T8), and a window loop path from a late partition
# into an early one loses that skew. Each early partition pin gets a buffer
# in front of it, one a round, until it is within 8 ps of the latest.
# Arrivals are read at SS on the estimate that the stage names (placement
# or global routing). Returns the number of buffers added.
proc partition_arrivals {estimate} {
  estimate_parasitics $estimate
  find_timing_paths -path_delay max
  set arrivals {}
  foreach pin [get_pins u_part*/clk] {
    dict set arrivals [get_full_name $pin] [dict get [clock_arrival $pin max] SS]
  }
  return $arrivals
}

# The tree builder sets the register tree's delay chain from an estimate,
# and the top's registers came out 40 ps earlier against the partitions on
# one netlist than on another (runs T25 and T26), which the partition-to-
# slot paths lose. Delay buffers ahead of the register tree bring the mean
# register arrival to within half a buffer of the mean partition flop,
# read at SS. Returns the number of buffers added.
proc balance_register_tree {prefix} {
  set roots [get_cells -quiet clkbuf_regs_0_*]
  if {[llength $roots] != 1} {
    error "balance: [llength $roots] register tree roots (clkbuf_regs_0_*)"
  }
  set root_input [get_pins -of_objects $roots -filter "direction == input"]
  estimate_parasitics -placement
  find_timing_paths -path_delay max
  set partition {}
  set register  {}
  foreach pin [all_registers -clock_pins] {
    set arrival [dict get [clock_arrival $pin max] SS]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "psrt_part"} {
      lappend partition [expr {$arrival + [view_latency SS]}]
    } else {
      lappend register $arrival
    }
  }
  set partition_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$partition]] / [llength $partition]}]
  set register_mean  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$register]] / [llength $register]}]
  set step    17.7
  set buffers [expr {max(0, int(round(($partition_mean - $register_mean) / $step)))}]
  puts [format "balance: mean partition flop %.1f ps, mean register %.1f ps, %d delay buffers" \
    $partition_mean $register_mean $buffers]
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $root_input \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  }
  return $buffers
}

# The partition-to-slot paths start about 410 ps into the cycle, behind the
# partition's own tree and output logic, while the paths that the top's
# registers launch into the partitions and the replay outputs kept 89 ps
# or more at global route, and the paths from the partitions into the
# registers 124 ps of hold at FF (run T27). One delay buffer more ahead of
# the register tree goes in for each 17.7 ps that the worst path from a
# partition into a register misses by, at most max_buffers. Read at SS on
# the parasitics already loaded. Returns the number added.
proc skew_register_tree {prefix max_buffers} {
  set roots [get_cells -quiet clkbuf_regs_0_*]
  if {[llength $roots] != 1} {
    error "skew: [llength $roots] register tree roots (clkbuf_regs_0_*)"
  }
  set root_input [get_pins -of_objects $roots -filter "direction == input"]
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "psrt_part"} {
      lappend data_pins $pin
    }
  }
  set entries [find_timing_paths -path_delay max -scenes SS -from [get_cells u_part*] \
    -to $data_pins -group_path_count 1]
  if {![llength $entries]} {
    error "skew: no path from a partition into a register"
  }
  set entry [lindex $entries 0]
  set slack [get_property $entry slack]
  set step  17.7
  set buffers [expr {$slack >= 0 ? 0 : min($max_buffers, int(ceil(-$slack / $step)))}]
  puts [format "skew: worst register entry %.1f ps (%s from %s), %d delay buffers" \
    $slack [get_full_name [get_property $entry endpoint]] \
    [get_full_name [get_property $entry startpoint]] $buffers]
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $root_input \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  }
  return $buffers
}

proc balance_partition_clocks {prefix estimate} {
  set block    [ord::get_db_block]
  set micron   [$block getDbUnitsPerMicron]
  set spine_y  [expr {[[$block getDieArea] yCenter] / double($micron)}]
  set routed   [expr {$estimate eq "-global_routing"}]
  # insert_buffer legalizes its buffer, and crashes in the detailed
  # placer's pointOffMacro unless the placer has run once in the session
  detailed_placement
  set arrivals [partition_arrivals $estimate]
  set balance  0
  # The target stays the latest pin of the first reading, because a buffer
  # (about 25 ps) can overshoot it and would otherwise raise it each round
  set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
  for {set round 0} {$round < 6} {incr round} {
    set early  [dict filter $arrivals script {name arrival} {expr {$latest - $arrival >= 8.0}}]
    puts [format "balance: round %d, partition pins %.1f to %.1f ps, %d early" $round \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [dict size $early]]
    if {![dict size $early]} break
    if {$routed} {
      global_route -start_incremental
    }
    foreach name [dict keys $early] {
      set iterm [$block findITerm $name]
      set box   [$iterm getBBox]
      set x     [expr {[$box xCenter] / double($micron)}]
      set y     [expr {[$box yCenter] / double($micron)}]
      set y     [expr {$y > $spine_y ? $y - 1.5 : $y + 1.5}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name ${prefix}_$balance -net_name ${prefix}_net_$balance
      incr balance
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental
    }
    set arrivals [partition_arrivals $estimate]
  }
  return $balance
}
