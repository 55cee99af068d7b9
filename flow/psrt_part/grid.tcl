# =============================================================================
# grid.tcl : partition power grid, M1/M2 rails and M5 straps
# =============================================================================

source flow/psrt_part/load.tcl

read_libraries
read_db $build/2_3_pins.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Rails and straps
# -----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top joins them from its
# M6 and M7 straps.
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# The M5 straps cross every macro's M4 supply stripes at least once a pair
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

save_stage 2_4_grid
