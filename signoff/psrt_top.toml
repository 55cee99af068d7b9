# ============================================================================
# psrt_top.toml : sign-off configuration of the merge top
# ============================================================================

include  = "signoff/psrt_top.limits.toml"
design   = "designs/psrt_top.json"
patience = 4

[files]
synth = "build/psrt_top/synth.v"
odb   = "build/psrt_top/10_grid.odb"
gds   = "build/psrt_top/final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/psrt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psrt_top_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# The routed partition's views; the early checks in CI take the placed
# partition's (-D part_views=build/psrt_part/early)
[vars]
part_views = "build/psrt_part"

[[macro]]
name = "psrt_part"
lef  = "$part_views/psrt_part.lef"
gds  = "build/psrt_part/final.gds"
lib  = { slow = "$part_views/psrt_part_SS.lib", fast = "$part_views/psrt_part_FF.lib", typical = "$part_views/psrt_part_TT.lib" }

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
