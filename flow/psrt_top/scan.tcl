# ============================================================================
# scan.tcl : scan flop replacement and the top's two chains
# ============================================================================

set input 4_pdn
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# scan_replace finds no scan twin in the kit's Liberty (DFT-0002), so
# each DFFHQN is swapped for the SDFH of the same drive and threshold, with
# its name kept. Flops with an asynchronous reset have no scan twin and stay
# out of the chains (the reset synchronizer).
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavor]} continue
  set name   [$inst getName]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  lappend flops $scan
}
puts "scan: [llength $flops] scan flops"

# ----------------------------------------------------------------------------
# Trial placement
# ----------------------------------------------------------------------------

# A quick placement gives the flop positions that order the chains
global_placement -skip_io -density 0.6

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Both chains start and end at the spine's west end. Chain 16 takes the lower
# half of the flops and chain 17 the upper half. Each runs east over every
# other flop and returns west over the rest.
set scan_enable [[$block findBTerm scan_en] getNet]
set by_height {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend by_height [list $inst $x $y]
  [$inst findITerm SE] connect $scan_enable
}
set by_height [lsort -integer -index 2 $by_height]
set half      [expr {[llength $by_height] / 2}]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

foreach chain {16 17} members [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]] {
  set by_x     [lsort -integer -index 1 $members]
  set outbound {}
  set inbound  {}
  set index    0
  foreach member $by_x {
    if {$index % 2 == 0} {
      lappend outbound [lindex $member 0]
    } else {
      set inbound [linsert $inbound 0 [lindex $member 0]]
    }
    incr index
  }
  set order [concat $outbound $inbound]

  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The chain output replaces the tie that synthesis left on the port
  set out_port [$block findBTerm scan_out\[$chain\]]
  set tie_net  [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $order] flops"
}

write_db $build/5_scan.odb
