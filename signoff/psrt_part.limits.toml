# psrt_part: one of the eight identical partitions of the primitive sorter.
# Limits from the block implementation specification (Targets, Size estimates, Floorplan).
# Port budgets of the partition are derived by the project from the top's budgets and flat timing.

kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the estimate of 22,000 cells per partition

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% static drop; the top grid has the rest

[routing]
top_layer = "M5"                   # partitions route M1 to M5
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }   # 4 mW per SRAM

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

# Outline at RTL freeze (Floorplan: partitions start at 54% utilization)

[[goal]]
figure = "die_area_um2"            # 99.792 x 96.12 um = 9,592 um2
max = 9600
