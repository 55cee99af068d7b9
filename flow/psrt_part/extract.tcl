# =============================================================================
# extract.tcl : parasitics of the routed partition
# =============================================================================

source flow/psrt_part/load.tcl

set ::clock_tree_built 1
open_stage 5_2_droute

# Extraction drops the router's patches from the wires, so it runs in a
# session of its own that writes no database. The kit has one set of
# extraction rules, so the SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/5_2_droute.spef
write_spef $build/5_2_droute.spef

# The extractor reports a database without wires only as information
if {![file exists $build/5_2_droute.spef] || [file size $build/5_2_droute.spef] == 0} {
  error "extract: no parasitics written for 5_2_droute"
}
