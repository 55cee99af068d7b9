# ============================================================================
# pdn.tcl : top power grid over the die and partitions
# ============================================================================

set input 3_pins
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M6 and M7 straps run over the whole die, partitions included, and carry the
# top's supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via array between M6 and M7 breaks the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition supply pins are its M5 straps, joined to the M6 straps above.
# The halo stops 0.18 um short of the nearest row edge. At 1.08 um it ended
# exactly on the spine's outer rails, which then got no via to M5 and
# dropped 4.8% on VSS (run T9S).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psrt_part \
  -halo {1.0 0.9 1.0 0.9}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Keep-outs of the revised floorplan
# ----------------------------------------------------------------------------

# M7 over the east half of the last partition is kept free of top signal
# wires, for the replay link of the revised floorplan
set last_box [[partition_of_core 7] getBBox]
set last_mid [expr {([$last_box xMin] + [$last_box xMax]) / 2}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  $last_mid [$last_box yMin] [$last_box xMax] [$last_box yMax]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
