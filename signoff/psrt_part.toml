# ============================================================================
# psrt_part.toml : sign-off configuration of one partition
# ============================================================================

include = "signoff/psrt_part.limits.toml"
design  = "designs/psrt_part.json"

[files]
synth = "build/psrt_part/synth.v"
odb   = "build/psrt_part/final.odb"
gds   = "build/psrt_part/final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/psrt_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psrt_part_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# Partition testbench, with the legal pops that the top never sends

[[extra_bench]]
top      = "psrt_part_tb"
files    = ["tb/part/psrt_part_ref_pkg.sv", "tb/part/psrt_part_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2"]

# Port budgets, derived from the top's budgets in the plan

[[timing.port]]
name      = ["cl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.600]

[[timing.port]]
name     = ["win_*"]
modes    = ["func"]
output_ns = [0.0, 0.950]

[[timing.port]]
name     = ["pop_*"]
modes    = ["func"]
input_ns = [0.0, 0.950]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
