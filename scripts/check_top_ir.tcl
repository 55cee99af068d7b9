# =============================================================================
# check_top_ir.tcl : static drop of the top grid to the partition pins
# =============================================================================

# Usage: TOP_IR_DB=final.odb TOP_IR_PART_MW=42.93 TOP_IR_POWER_FILE=instances.tsv
#        TOP_IR_PART_FEEDS=dir TOP_IR_OUT=dir
#        openroad -no_init -no_splash -threads 2 -exit scripts/check_top_ir.tcl
# TOP_IR_PART_FEEDS is the folder of the partition's own VDD.current.csv and
# VSS.current.csv.
# Optional: TOP_IR_TOP_MW (top cells by area, instead of TOP_IR_POWER_FILE),
#           TOP_IR_SUPPLY_V (0.7), TOP_IR_LIMIT_PCT (1.5), TOP_IR_PART_MASTER (psrt_part),
#           TOP_IR_ATTACH (feeds, or lumped for the analyzer's own macro attachment)

# The analyzer hands a macro's whole current to one node that is tied to the
# centre of each of its pin shapes. On the partition's long M5 straps that puts
# about 3 mA into the middle of each strap, between two M6 crossings, and no
# grid above can carry that within the limit. Inside the partition the current
# reaches its straps through the M4-M5 vias, mostly over the SRAMs, and its own
# analysis takes the straps as ideal. So each partition's current is put on
# its straps where its own analysis shows it passing those vias. Spread evenly
# over the straps, the same current gives about a quarter of the drop, because
# the SRAMs take most of it.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "TOP IR FAIL $message"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "TOP IR FAIL $name is not set"
    exit 1
  }
  return $default
}

set database    [setting TOP_IR_DB ""]
set part_mw     [setting TOP_IR_PART_MW ""]
set out_dir     [setting TOP_IR_OUT ""]
set supply      [setting TOP_IR_SUPPLY_V 0.7]

# Top grid share of the 3% static drop, integration notes, section Power
set limit_pct   [setting TOP_IR_LIMIT_PCT 1.5]

set part_master [setting TOP_IR_PART_MASTER psrt_part]
set attach      [setting TOP_IR_ATTACH feeds]
set power_file  [setting TOP_IR_POWER_FILE -]
set top_mw      [setting TOP_IR_TOP_MW -]

if {$power_file eq "-" && $top_mw eq "-"} {
  puts "TOP IR FAIL neither TOP_IR_POWER_FILE nor TOP_IR_TOP_MW is set"
  exit 1
}
if {$attach ni {feeds lumped}} {
  puts "TOP IR FAIL TOP_IR_ATTACH must be feeds or lumped"
  exit 1
}
set feeds_dir [setting TOP_IR_PART_FEEDS [expr {$attach eq "lumped" ? "-" : ""}]]
foreach path [list $database $power_file] {
  if {$path ne "-" && ![file readable $path]} {
    puts "TOP IR FAIL cannot read $path"
    exit 1
  }
}
file mkdir $out_dir

read_db $database
set db     [ord::get_db]
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set nets   {VDD VSS}

# -----------------------------------------------------------------------------
# Supplies and partitions
# -----------------------------------------------------------------------------

foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    puts "TOP IR FAIL net $name is missing"
    exit 1
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  puts "TOP IR FAIL no instance of $part_master"
  exit 1
}
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# -----------------------------------------------------------------------------
# Top cell power
# -----------------------------------------------------------------------------

set top_watts [dict create]
if {$power_file ne "-"} {
  set channel [open $power_file]
  set header  [split [gets $channel] "\t"]
  set name_column  [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    puts "TOP IR FAIL $power_file has no instance and total_w columns"
    exit 1
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set watts  [lindex $fields $total_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
      puts "TOP IR FAIL unparsed line in $power_file: $line"
      exit 1
    }
    dict set top_watts [lindex $fields $name_column] $watts
  }
  close $channel
}

set part_names {}
foreach inst $partitions {
  lappend part_names [$inst getName]
}
# Fillers, taps and other cells with supply pins only draw nothing
proc logic_cell {master} {
  if {![$master isCore]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[logic_cell $master]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

set top_total 0.0
set top_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $part_names} {
    continue
  }
  if {$power_file ne "-"} {
    if {![dict exists $top_watts $name]} {
      continue
    }
    set watts [dict get $top_watts $name]
  } else {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    set watts [expr {$top_mw * 1e-3 * [$master getWidth] * double([$master getHeight]) / $cell_area}]
  }
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set top_total [expr {$top_total + $watts}]
    incr top_count
  }
}
puts [format "TOP IR top cells      %8.3f mW over %d instances" [expr {$top_total * 1e3}] $top_count]
if {$power_file ne "-"} {
  set listed 0
  dict for {name watts} $top_watts {
    if {$watts > 0 && $name ni $part_names} {
      incr listed
    }
  }
  if {$listed != $top_count} {
    fail "[expr {$listed - $top_count}] instances with power in $power_file are not in the database"
  }
}

# -----------------------------------------------------------------------------
# Partition current
# -----------------------------------------------------------------------------

proc place_rect {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] dx dy
  set xs {}
  set ys {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0    { set point [list $x $y] }
      R90   { set point [list [expr {-$y}] $x] }
      R180  { set point [list [expr {-$x}] [expr {-$y}]] }
      R270  { set point [list $y [expr {-$x}]] }
      MY    { set point [list [expr {-$x}] $y] }
      MX    { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    lappend xs [expr {[lindex $point 0] + $dx}]
    lappend ys [expr {[lindex $point 1] + $dy}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Pin straps of every partition, as die rectangles
set straps [dict create]
foreach inst $partitions {
  foreach name $nets {
    set rects {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m5} {
            lappend rects [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $rects] == 0} {
      fail "[$inst getName] has no $name pin on M5"
    }
    dict set straps [$inst getName] $name $rects
  }
}

# M5-M6 via arrays that land on each partition's straps
set landings [dict create]
foreach name $nets {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] ne $m5 || [$via getTopLayer] ne $m6} {
        continue
      }
      lassign [$box getViaXY] x y
      dict for {part_name by_net} $straps {
        foreach rect [dict get $by_net $name] {
          lassign $rect x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict incr landings $part_name/$name
          }
        }
      }
    }
  }
}
foreach inst $partitions {
  foreach name $nets {
    set key [$inst getName]/$name
    if {![dict exists $landings $key]} {
      fail "[$inst getName] has no M5-M6 via on its $name pins"
      continue
    }
    puts [format "TOP IR %-8s %s      %4d M5-M6 via arrays on the pins" [$inst getName] $name [dict get $landings $key]]
  }
}

set part_watts [expr {$part_mw * 1e-3}]
if {$attach eq "lumped"} {
  foreach inst $partitions {
    psm::set_inst_power $inst [sta::cmd_scene] $part_watts
  }
} else {
  # Feeds of the partition's own analysis, in its coordinates
  set feeds [dict create]
  foreach name $nets {
    set path [file join $feeds_dir $name.current.csv]
    if {![file readable $path]} {
      puts "TOP IR FAIL cannot read $path"
      exit 1
    }
    set channel [open $path]
    gets $channel
    set list {}
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
        puts "TOP IR FAIL unparsed line in $path: $line"
        exit 1
      }
      if {[lindex $fields 0] eq "M4" && [lindex $fields 3] eq "M5"} {
        lappend list [list [expr {round([lindex $fields 4] * $micron)}] \
                           [expr {round([lindex $fields 5] * $micron)}] \
                           [expr {abs([lindex $fields 6])}]]
      }
    }
    close $channel
    if {[llength $list] == 0} {
      puts "TOP IR FAIL $path has no M4-M5 via"
      exit 1
    }
    dict set feeds $name $list
  }

  # Tap cells are read from a LEF, because the timer knows only masters
  # that arrive that way and the analyzer asks it about every instance.
  set tap_lef [file join $out_dir top_ir_taps.lef]
  set channel [open $tap_lef w]
  puts $channel "VERSION 5.8 ;"
  foreach name $nets use {POWER GROUND} {
    puts $channel "MACRO top_ir_tap_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $channel "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    puts $channel "        RECT 0 0 0.12 0.12 ;\n    END\n  END $name\nEND top_ir_tap_$name"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $tap_lef

  # A tap sits at every feed and takes its share of the partition's power.
  # The pins are then taken off the net and kept as bare straps, so the
  # analyzer does not tie all straps together at one node of the instance.
  foreach inst $partitions {
    set part_name [$inst getName]
    foreach name $nets {
      set net    [$block findNet $name]
      set master [$db findMaster top_ir_tap_$name]
      set rects  [dict get $straps $part_name $name]
      set points {}
      foreach feed [dict get $feeds $name] {
        lassign $feed x y weight
        lassign [place_rect $inst $x $y $x $y] x y
        set on_strap 0
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap} {
          fail "$part_name $name feed at [expr {$x / $micron}], [expr {$y / $micron}] um is on no pin strap"
          continue
        }
        lappend points [list $x $y $weight]
      }
      set total 0.0
      foreach point $points {
        set total [expr {$total + [lindex $point 2]}]
      }
      if {$total <= 0} {
        fail "$part_name $name has no tap"
        continue
      }
      set index 0
      set largest 0.0
      foreach point $points {
        lassign $point x y weight
        set share [expr {$part_watts * $weight / $total}]
        set largest [expr {max($largest, $share)}]
        set tap [odb::dbInst_create $block $master top_ir_${name}_${part_name}_$index]
        $tap setLocation [expr {$x - 60}] [expr {$y - 60}]
        $tap setPlacementStatus PLACED
        [$tap findITerm $name] connect $net
        psm::set_inst_power $tap [sta::cmd_scene] $share
        incr index
      }
      puts [format "TOP IR %-8s %s      %4d taps, largest %.3f uW" $part_name $name $index [expr {$largest * 1e6}]]

      set wire [odb::dbSWire_create $net ROUTED]
      foreach rect [dict get $straps $part_name $name] {
        odb::dbSBox_create $wire $m5 {*}$rect STRIPE
      }
      [$inst findITerm $name] disconnect
    }
  }
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

foreach name $nets {
  set voltage_file [file join $out_dir $name.voltage.csv]
  file delete -force $voltage_file
  if {[catch {analyze_power_grid -net $name -voltage_file $voltage_file} message]} {
    fail "analysis of $name stopped: $message"
    continue
  }
  if {![file exists $voltage_file]} {
    fail "analysis of $name wrote no voltage file"
    continue
  }

  set channel [open $voltage_file]
  gets $channel
  set rows 0
  set worst_net  0.0
  set worst_where ""
  set worst_part [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts  [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      fail "unparsed line in $voltage_file: $line"
      break
    }
    incr rows
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    set instance [lindex $fields 0]
    if {$drop > $worst_net} {
      set worst_net   $drop
      set worst_where "$instance at [lindex $fields 3], [lindex $fields 4] um"
    }
    foreach part_name $part_names {
      if {$instance eq $part_name || [string match "top_ir_${name}_${part_name}_*" $instance]} {
        if {![dict exists $worst_part $part_name] || $drop > [dict get $worst_part $part_name]} {
          dict set worst_part $part_name $drop
        }
      }
    }
  }
  close $channel
  if {$rows == 0} {
    fail "$voltage_file holds no node"
    continue
  }

  foreach part_name $part_names {
    if {![dict exists $worst_part $part_name]} {
      fail "$part_name has no node on $name"
      continue
    }
    set drop [dict get $worst_part $part_name]
    puts [format "TOP IR %-8s %s worst %7.3f mV %6.3f %%" $part_name $name \
              [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
  }
  set pct [expr {100.0 * $worst_net / $supply}]
  puts [format "TOP IR net %s worst %7.3f mV %6.3f %% (%s)" $name [expr {$worst_net * 1e3}] $pct $worst_where]
  if {$pct > $limit_pct} {
    fail [format "%s drop %.3f %% is over %.2f %%" $name $pct $limit_pct]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "TOP IR FAIL [llength $failures] failures"
  exit 1
}
puts "TOP IR PASS limit $limit_pct %"
exit 0
