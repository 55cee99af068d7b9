# ============================================================================
# psrt_top_eco.toml : sign-off configuration of the top, ECO revision
# ============================================================================

include  = "signoff/psrt_top.limits.toml"
design   = "designs/psrt_top.json"
patience = 4

[vars]
eco_build  = "build/psrt_top_eco"
part_views = "build/psrt_part"

[files]
synth = "build/psrt_top/synth.v"
odb   = "$eco_build/10_grid.odb"
gds   = "$eco_build/final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/psrt_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psrt_top_eco_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "psrt_part"
lef  = "$part_views/psrt_part.lef"
gds  = "build/psrt_part/final.gds"
lib  = { slow = "$part_views/psrt_part_SS.lib", fast = "$part_views/psrt_part_FF.lib", typical = "$part_views/psrt_part_TT.lib" }

# Frozen against the routed base top

# Placement is not frozen here, because the ECO moves the replay port
# buffers and the cells of the rp_ready cone that legalization shifts (121
# in run E1). The partition instances and their views are compared with
# the base by the project's own check of the ECO.
[frozen]
start  = "build/psrt_top/10_grid.odb"
keep   = ["clock_tree", "logic", "ports", "outline"]
reason = "the ECO moves the replay pins and their port buffers and repairs the rp_ready cone; the clock tree, the logic and the outline stay as the base revision built them"

# Port budgets of the ECO revision

# The locked limits hold rp_* to 625 ps and core* inputs to 500 ps. This
# revision counts a longer time outside the block on both (812 ps on the
# replay link, 560 ps on the core-link inputs), so these entries are the
# tighter ones for the same ports. The sdc check reports each tighter entry
# that binds no port.
[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.500]

# Reset and scan

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "reset is held inactive while the chains shift"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
