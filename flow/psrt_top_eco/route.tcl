# ============================================================================
# route.tcl : detailed route of the changed nets
# ============================================================================

source [file dirname [info script]]/load.tcl
read_corners SS
read_db $build/1_place.odb
set block [ord::get_db_block]

filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin that the ECO did not touch
# (run T16 stopped so on a scan enable pin). The nets of the pins that it
# names lose their wires and the route runs again, up to three times. Its
# messages are taken from a tee of the session, because the log file is
# not yet written when the error is caught.
set_thread_count $::env(TOP_THREADS)
set reports $build/reports
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc      $reports/eco_route_drc.rpt \
      -droute_end_iter 30 \
      -verbose         1
  } message]
  set text "[utl::teeStringEnd]\n$message"
  if {!$failed} break

  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
  if {$attempt == 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set cleared 0
  foreach phrase $pins {
    regexp {^Pin (\S+) } $phrase -> pin
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose instance is not in the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
      puts "eco: wires of [$net getName] taken off for $pin"
    }
  }
  if {!$cleared} {
    error "eco: DRT-1231 on [llength $pins] pins whose nets hold no wire"
  }
}

set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

report_design_area
write_db $build/2_route.odb
