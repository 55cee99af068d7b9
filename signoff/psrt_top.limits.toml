# psrt_top: the merge top of the primitive sorter, with its eight partitions as hardened blocks.
# Limits from the block implementation specification (Targets, Size estimates, Floorplan, Known risks).

kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the estimate of 16,000 cells in the top

[limits]
ir_drop_pct = 1.5                  # the top grid's share of the 3% static drop; each partition has the rest

[routing]
top_layer = "M7"                   # the top uses M1 to M7
top_supply_layer = "M7"

# Clocks by mode

[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 1.25                   # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]    # hold, setup

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Port budgets by interface, functional mode

[[timing.port]]
name = ["core*"]                   # core links 0 to 7
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["dst_*"]                   # distributor link
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["rp_*"]                    # replay link
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_*"]                  # unused in functional mode, timed against gpu_clk
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Port budgets, scan shift mode

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency (Function, Known risks)

[[goal]]
figure = "bench_ids_per_cycle"     # FIGURE ids_per_cycle of the sustained workload run
min = 3.95                         # four IDs per cycle, less partial groups at bin ends

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, longest over all runs
max = 9

# Outline at RTL freeze (Floorplan: two rows of four partitions at 54%, channels of at most 12 um, spine)

[[goal]]
figure = "die_area_um2"            # 431.9 x 241.4 um = 104,263 um2
max = 104300
