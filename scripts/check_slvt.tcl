# =============================================================================
# check_slvt.tcl : SLVT share of the cells over the whole block
# =============================================================================

# Usage: SLVT_TOP_DB=top.odb SLVT_PART_DB=part.odb openroad -exit -no_init scripts/check_slvt.tcl

# Block implementation specification, section Targets
set limit_pct  35.0
set partitions 8

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "SLVT FAIL $message"
}

foreach name {SLVT_TOP_DB SLVT_PART_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "SLVT FAIL $name is not set or names no file"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------

# Tap, filler and decap cells carry no logic and are counted apart, at both
# levels. Macros and partitions are not standard cells.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set counts [dict create R 0 L 0 SL 0 physical 0 macros 0 partitions 0]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts [expr {$name eq "psrt_part" ? "partitions" : "macros"}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      fail "$path: [$inst getName] ($name) has no known threshold voltage"
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

set top  [count_cells $::env(SLVT_TOP_DB)]
set part [count_cells $::env(SLVT_PART_DB)]
if {[dict get $top partitions] != $partitions} {
  fail "the top holds [dict get $top partitions] partitions, not $partitions"
}

# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

proc logic {counts} {
  return [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
}

puts "slvt: top $::env(SLVT_TOP_DB), partition $::env(SLVT_PART_DB)"
puts [format "%-16s %8s %8s %8s %8s %8s %8s %9s" level cells SLVT LVT RVT share "tap/fill" macros]
set rows [list "psrt_top"          $top  1 \
               "psrt_part"         $part 1 \
               "psrt_part x $partitions" $part $partitions]
foreach {label counts copies} $rows {
  set cells [expr {$copies * [logic $counts]}]
  set share [expr {$cells ? 100.0 * $copies * [dict get $counts SL] / $cells : 0.0}]
  puts [format "%-16s %8d %8d %8d %8d %7.1f%% %8d %9d" $label $cells \
          [expr {$copies * [dict get $counts SL]}] [expr {$copies * [dict get $counts L]}] \
          [expr {$copies * [dict get $counts R]}] $share \
          [expr {$copies * [dict get $counts physical]}] [expr {$copies * [dict get $counts macros]}]]
}

set cells [expr {[logic $top] + $partitions * [logic $part]}]
set slvt  [expr {[dict get $top SL] + $partitions * [dict get $part SL]}]
if {$cells == 0} {
  fail "no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-16s %8d %8d %8s %8s %7.1f%%   limit %.0f%%" block $cells $slvt "" "" $share $limit_pct]
  if {$share > $limit_pct} { fail [format "block SLVT share %.1f%% over %.0f%%" $share $limit_pct] }
}

if {[llength $failures]} {
  puts "SLVT FAIL [llength $failures] failures"
  exit 1
}
puts "SLVT PASS"
