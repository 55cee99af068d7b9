# =============================================================================
# check_flat.tcl : flat timing of the top with its eight partitions
# =============================================================================

# Usage: FLAT_MODE=func|shift FLAT_CORNER=SS|FF FLAT_TOP_NETLIST=... FLAT_PART_NETLIST=...
#        FLAT_TOP_SPEF=... FLAT_PART_SPEF=... sta -no_init -no_splash -exit scripts/check_flat.tcl

# Block implementation specification, section Targets
set insertion_limit 595.0
set skew_limit      100.0
set partitions      8

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FLAT FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "FLAT FAIL $::mode $::corner: [llength $failures] failures"
    exit 1
  }
  puts "FLAT PASS $::mode $::corner"
  exit 0
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_TOP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc    $::env(FLAT_TOP_SDC)
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $sdc] {
  if {![file readable $file]} { fail "input $file is missing" }
}
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {[llength $failures]} finish
puts "flat: $mode at $corner, top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF),\
      partition $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF)"

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design psrt_top

set instances [get_cells -filter "ref_name == psrt_part" u_part*]
if {[llength $instances] != $partitions} {
  fail "the top holds [llength $instances] psrt_part instances, not $partitions"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(FLAT_PART_SPEF)
}

# Every net with a load carries parasitics. Unused macro outputs and spare
# cells drive no net and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
# A driver without a net warns even with -quiet
suppress_msg 101
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated)} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partially unannotated"} {
    lappend unannotated $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} {
    lappend unannotated "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
unsuppress_msg 101
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The top's SDC of this mode as the top's own session resolved it at this
# corner. Resolved here, the port budgets would count from the register
# nearest the mean arrival of every register, partitions included (in run
# T15 a flop inside u_part5), and not from the top register that the top's
# timing and sign-off use.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error).*not found.*$} $messages line]} {
  fail "$sdc matches nothing: $line"
}

# The partition's own SDC gives the register files twice the derate, since
# they have a typical view only. Flat timing reads the top's SDC alone, so
# the derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

puts "\n== Setup and hold, $mode at $corner"
foreach {check side} {setup max hold min} {
  set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "%-6s WNS %9.1f ps   TNS %11.1f ps" $check $wns $tns]
  if {$wns < 0} { fail "$check WNS [format %.1f $wns] ps" }
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# -----------------------------------------------------------------------------
# Partition crossings
# -----------------------------------------------------------------------------

# Every path that enters or leaves a partition passes one of its pins
proc crossing_slack {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

proc show {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

puts "\n== Partition crossings, $mode at $corner (worst slack, ps)"
puts [format "%-9s %-4s %9s %9s" partition way setup hold]
foreach instance $instances {
  set name [get_full_name $instance]
  foreach way {in out} filter {"direction == input && name != clk" "direction == output"} {
    set pins [get_pins -filter $filter $name/*]
    set setup [crossing_slack $pins max]
    set hold  [crossing_slack $pins min]
    puts [format "%-9s %-4s %9s %9s" $name $way [show $setup] [show $hold]]
  }
}

# -----------------------------------------------------------------------------
# Window loop
# -----------------------------------------------------------------------------

# The window loop runs from a partition's window registers through the
# splice back to its own pop register. Its top segment runs from the last cell
# inside the partition to the first cell inside it again, so it holds both
# boundary wires. The nearest partition has the shortest top segment and the
# farthest the longest. The worst path to any partition's pop_ pins is shown
# beside it.
proc loop_path {name pop_pins} {
  set ends [find_timing_paths -through [get_pins $name/win_*] -through $pop_pins -path_delay max -group_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set leave ""
  set last ""
  foreach point [get_property $end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival  [get_property $point arrival]
    set inside   [regexp {^(u_part\d+)/} $pin_name -> part]
    if {$leave eq "" && $inside} {
      set last $arrival
    } elseif {$leave eq ""} {
      set leave $last
    } elseif {$inside} {
      return [list [get_property $end slack] $leave $arrival $part]
    }
  }
  return {}
}

if {$mode eq "func"} {
  puts "\n== Window loop, $mode at $corner (ps)"
  puts [format "%-9s %9s %9s %9s %9s  %9s %-8s" partition slack win top pop "any pop" into]
  set loop {}
  foreach instance $instances {
    set name [get_full_name $instance]
    set own [loop_path $name [get_pins $name/pop_*]]
    set any [loop_path $name [get_pins u_part*/pop_*]]
    if {![llength $own] || ![llength $any]} {
      fail "no window loop path from $name"
      continue
    }
    lassign $own slack leave enter
    lappend loop [list $name $slack $leave [expr {$enter - $leave}] $enter [lindex $any 0] [lindex $any 3]]
    if {$slack < 0} { fail "window loop of $name, slack [format %.1f $slack] ps" }
    if {[lindex $any 0] < 0} { fail "$name win_ to [lindex $any 3] pop_, slack [format %.1f [lindex $any 0]] ps" }
  }
  if {[llength $loop]} {
    set by_top [lsort -real -index 3 $loop]
    set nearest  [lindex $by_top 0 0]
    set farthest [lindex $by_top end 0]
    foreach entry $loop {
      lassign $entry name slack leave segment enter any target
      set mark [expr {$name eq $nearest ? "nearest" : ($name eq $farthest ? "farthest" : "")}]
      puts [format "%-9s %9.1f %9.1f %9.1f %9.1f  %9.1f %-8s %s" $name $slack $leave $segment $enter $any $target $mark]
    }
    foreach name [list $nearest $farthest] {
      puts "\nWindow loop of $name"
      report_checks -through [get_pins $name/win_*] -through [get_pins $name/pop_*] -path_delay max \
        -format full_clock_expanded -digits 1
    }
  }
}

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------

# Latest arrival of the active edge at every register and macro clock pin,
# late derate applied. Skew is the spread of these arrivals, so the derate
# itself does not count as skew.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin name] in {wclk rclk}} { lappend sinks $pin }
  }
}
set arrivals {}
set untimed {}
foreach pin [lsort -unique $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    lappend untimed [get_full_name $pin]
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $untimed]} {
  fail "[llength $untimed] clock pins without a clock arrival, first [lindex $untimed 0]"
}
if {[llength $arrivals]} {
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] early_pin early
  lassign [lindex $arrivals end] late_pin late
  set skew [expr {$late - $early}]
  set levels {}
  foreach entry $arrivals {
    set level [expr {[regexp {^(u_part\d+)/} [lindex $entry 0] -> part] ? $part : "top"}]
    dict lappend levels $level [lindex $entry 1]
  }
  puts "\n== Clock insertion and skew, $mode at $corner (ps)"
  puts [format "%-9s %7s %9s %9s %9s" level sinks earliest latest spread]
  foreach level [lsort [dict keys $levels]] {
    set values [lsort -real [dict get $levels $level]]
    puts [format "%-9s %7d %9.1f %9.1f %9.1f" $level [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  puts [format "insertion %9.1f ps at %s (limit %.0f)" $late $late_pin $insertion_limit]
  puts [format "skew      %9.1f ps, earliest %s (limit %.0f)" $skew $early_pin $skew_limit]
  if {$late > $insertion_limit} { fail "clock insertion [format %.1f $late] ps over $insertion_limit" }
  if {$skew > $skew_limit} { fail "clock skew [format %.1f $skew] ps over $skew_limit" }
} else {
  fail "no register clock pins found"
}

finish
