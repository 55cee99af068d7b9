# ============================================================================
# final.tcl : final database, DEF, netlist and parasitics
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_stage 9_5_chain SS 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $build/final.odb
write_def $build/final.def

# The netlist leaves out cells with no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
report_design_area

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database and DEF.
# The kit has one set of extraction rules, so the SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
