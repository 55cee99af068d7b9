# =============================================================================
# synth_arrays.tcl : register arrays mapped word by word
# =============================================================================

# Map the register arrays to flops before the synthesis script runs. Left as
# memories, memory_share merges their constant-address ports and
# opt_mem_widen folds 32 words into 2 wide ones, so the flops are named by
# the wide words (end_q[0][0] to end_q[1][159]) and no longer pair with
# the RTL's registers in the RTL match.
memory_collect
memory_map
