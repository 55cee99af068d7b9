# Inveraray-PSRT primitive sorter

The primitive sorter is the binned-replay merge of an eight-core tile-based
GPU. Each geometry core streams its binned primitive records for the two bins
in flight, and the block merges the eight streams so that every bin reaches
the raster front end in API order, at four primitive IDs a cycle. It is built
on ASAP7 at 800 MHz as eight identical hardened partitions (`psrt_part`, one
per core, each with four `fakeregfile_128x64` macros) and a merge top
(`psrt_top`) that holds the batch-owner table, the slot tokens, the skip, the
splice and the replay link.

![Routed partition](runs/psrt_part_routed.png)

*The routed partition of run P12E: the four register files stand in two
columns against the side edges, queue 0 in the west and queue 1 in the
east, with the core link pins on the north edge and the window pins
centred on the south edge. The placed partition is in
`runs/psrt_part_placed.png`, the placed and routed top in
`runs/psrt_top_placed.png` and `runs/psrt_top_routed.png`.*

The design is **not signed off**. The partition of run P12E
(`SIGNOFF OPEN psrt_part`, 25 checks pass) routes without a violation and
passes DRC, LVS, parasitics, gate-level simulation from every start, the
RTL-to-netlist match, IR drop and hold at every corner. It misses setup
by 5.6 ps on four window outputs against their budget, the slew limit by
up to 30 ps on 88 pins, and the mutant score (24 of 30, bar 26). The top
of run T13 was built and signed off against P12E: routing, DRC, LVS, the
LEF comparison, gate-level simulation, the RTL match and the slew limits
pass. Its full run read `SIGNOFF FAIL psrt_top` with 21 checks passing,
because the pending rows of T12's routing, DRC, LEF and slew misses were
still listed although nothing failed under them; with the rows removed,
the macros, routing and electrical checks pass again
(`runs/signoff_t13.txt`). Its partition clock pins now lie within 8.8 ps of
each other, and the window loop meets its budget against the partition
views. It misses setup by 27.2 ps in the slot arbiter, flat timing by
31.5 ps on window paths into `u_part4`, the mutant score (23 of 30), and
sign-off's IR drop, which hands each partition's whole current to the
middle of its pin straps (the project's own check with the partition's
real feed points reads 1.47%, limit 1.5%).
Figures in this README come from commit 434d24e (runs P12E and T13,
sign-off runs of both levels at that commit) and earlier commits named in
each row.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit
it came from. Runs are listed in `runs/runs.rst`; the sign-off reports are
excerpted in `runs/signoff_p12e.txt` and `runs/signoff_t13.txt`. All
timing rests on the register files' typical-only model, so all timing
figures are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff` bench, T13, 434d24e | met |
| Latency, current record | at most 9 cycles | 8 | `signoff` bench, T13, 434d24e | met |
| One core's turn of 64 four-record batches (review S6) | plan, section 6.3 | 3.20 IDs a cycle with the other slot idle, 4.00 with it loaded | `signoff --only bench`, full run, 1db48ce | as planned |
| Testbench runs | 12 runs pass | 12 of 12 at both levels; seeds 1 to 30 of every run pass | `signoff`, P12E and T13, 434d24e; `scripts/bench_sweep.sh`, f59aeeb | met |
| Gate-level simulation | every run, every start | partition: 24 of 24 from every start, synthesized and final netlist; top: 24 of 24 | `signoff` gatesim, P12E, T13, 434d24e | met |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, P12E, T13, 434d24e | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition: 24 of 30, 18 of 20 control; top: 23 of 30, 19 of 20 control | `signoff` mutants, testbench of f59aeeb, 434d24e | open |
| RTL to final netlist | matched | partition: 146 of 146 outputs, every register; top: 6 of 6 | `signoff` rtl, P12E, T13, 434d24e | met |
| Partition cells | estimate 22,000, ceiling 44,000 | 38,251 synthesized, 42,923 placed (33,696 logic) | `signoff` size, P12E | within ceiling |
| Partition timing, extracted | no negative slack | setup SS -5.6 ps (4 window outputs, TNS -16.8 ps), TT +60.6, FF +96.9; hold SS +48.8, TT +30.0, FF +17.6 ps; shift setup +5.30 ns | `signoff` slack, P12E, 434d24e | open |
| Partition slew | at most 320 ps | 349.9 ps on 88 pins (SS) | `signoff` electrical, P12E, 434d24e | open |
| Partition utilization | 54% at start | 53.9% at start, 67.1% final; die 99.8 x 96.1 um | P12E | met |
| Top timing, extracted, partition views | no negative slack | func SS -27.2 ps (44 endpoints, TNS -0.51 ns), worst `gen_slot[0].u_slot.cursor[5]` into `u_slot_arbiter.select_a[7]`; window loop met; hold FF +8.5 ps func, +3.3 ps shift | `signoff` slack, T13 with P12E, 434d24e | open |
| Flat window loop, SS | within 5% (-62 ps) | all paths -31.5 ps (`u_part5` into `u_part4`); window loop of `u_part4` -22.8 ps, crossings into `u_part4` -20.1 to -31.5 ps; func FF, shift SS and shift FF pass (hold +5.6, +17.8, +1.2 ps) | `scripts/check_flat.tcl`, T13 with P12E, 434d24e | open |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | runs T12, T13 | met |
| SLVT share | at most 35% | 30.9% of the block's 376,161 cells | `scripts/check_slvt.tcl`, T13 and P12E, 434d24e | met |
| Clock insertion | at most 595 ps | 557.3 ps flat (shift, SS), 483.8 ps (func, SS) | `scripts/check_flat.tcl`, T13 with P12E, 434d24e | met |
| Clock skew | at most 100 ps | 68.3 ps flat (SS), 53.4 ps (FF); partition alone 20.6 ps | `scripts/check_flat.tcl`, T13 with P12E; `signoff` clocks, P12E | met |
| Scan chains | 18 chains shift | 18 of 18 (26,565 scan flops) on the routed netlists | `scripts/check_scan.sh`, T13 with P12E, 434d24e | met |
| Detailed routing | no violation | partition: 0 after 13 iterations (P12, 1 h 17 min on 10 threads); top: 0 after 14 iterations and after the repair's new route (T13), and none at sign-off | runs P12, T13 | met |
| Static IR drop | 1.5% a rail at each level (3% in all) | partition 0.39% (2.7 mV); top by sign-off VDD 3.61%, VSS 3.65% at the partition instances; top with the partitions' real feed points VDD 1.451%, VSS 1.471% | `signoff` ir, P12E, T13; `scripts/check_top_ir.tcl`, T13, 434d24e | open (tool) |
| DRC, LVS | clean | partition and top: DRC and LVS clean, no routing marker | `signoff` drc, lvs, routing, P12E, T13, 434d24e | met |
| Power | none set | partition 42.9 mW (register files 33.7 mW by their Liberty) | `signoff` power, P12E | measured |

A CI dry run on a fresh clone of 8ba93c8, with an empty HOME, passed all
7 steps in about 20 min. Later commits change the README only.

## What is closed and what is open

Closed, as measured above: the interface definition, the plan and the review
table, the full-size RTL of both levels, the self-checking testbench with its
transaction-level reference model (every model counterexample and review
case is a directed case), the two Murphi models (`make model`), the
constraints of both levels in both modes, the four-state reset simulation
(`make xcheck`), the scan shift simulation, the flat timing and SLVT scripts,
the flow scripts of both levels from synthesis to GDS and hand-off views,
the detailed route, LVS, gate-level simulation and RTL match of both
levels, the partition's DRC, the top's clock balance, LEF comparison and
slew limits, and full `signoff` runs of both levels.

Open, each with its figure in `signoff/pending`:

- Partition setup and slew. Four window outputs miss their budget by up
  to 5.6 ps, and 88 pins on nets from the input stage to both register
  file columns reach 349.9 ps of slew at SS (limit 320 ps). Neither showed
  at global route. The global-route stage repairs with a 15% slew margin
  and a 15 ps setup margin since 8fb3a58: run P13 took P12's tree stage
  through it, and the slew repair added 191 buffers on 73 nets, but the
  window outputs stayed at -17.0 ps. A repair of the routed partition with
  new buffers (runs P14 and P14B) did not converge in detailed route. The
  window outputs need a shorter select path in the RTL: the candidate on
  branch `rtl-window-select` (0e6a6e5) gives the output multiplexer its own
  copies of the select registers, and reaches +7.9 ps on the window
  outputs at global route (worst path -2.7 ps, on `win_id` and the pop
  inputs), with both benches passing. It has not been routed.
- Top setup in the slot arbiter, -27.2 ps on 44 endpoints (T13): the scan
  flop `gen_slot[0].u_slot.cursor[5]` drives 9.5 fF in 114.5 ps. The
  repair after detailed routing sizes logic only, since every scan flop is
  barred, and is to allow the larger scan flops (SDFHx2 to SDFHx4).
- Flat timing in func at SS, -31.5 ps into `u_part4` (T13 with P12E),
  although the top meets the window loop against the partition views.
- Top IR drop by sign-off, 3.61% and 3.65%. Sign-off's analysis hands
  each partition instance's whole current to one node tied to the middle
  of each of its M5 pin straps, and reads 2.36% even with the top's V5 to
  M7 made ideal. The project's own check (`make check-ir`,
  `scripts/check_top_ir.tcl`) puts each partition's current on the feed
  points of the partition's own analysis and reads 1.451% on VDD and
  1.471% on VSS (limit 1.5%), with little margin. The item is listed as a
  `tool:` row.
- Mutant scores, 24 of 30 at the partition and 23 of 30 at the top (bar
  26). Every survivor is argued to change no port with legal traffic,
  with the reasons in `signoff/pending`. None is proved.
- In the three cycles after a bin end, the other slot may send a partial
  beat between two consecutive batches of one core (interface definition,
  section 5.4). Throughput over the workload is not affected.
- The cause of the 8-cycle latency cases of `test=latency` (bound 9
  cycles) has not been traced.
- The ECO revision and the hand-off of both revisions.

The RTL on `main` has not changed since 5e92806, and both levels were
built and signed off from it. The freeze is not declared, because the
partition's window outputs call for the select register change above,
which would then go through a full route of both levels.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, and Rumur (Debian package `rumur`, for
`make model` only).

| Command | Result |
|---|---|
| `.ci/run` | The test command: sign-off of function, partition flow to global placement, floorplan check, early sign-off of both levels |
| `make signoff` | Every level from synthesis to GDS, the `signoff` command on both levels, and the project's own checks |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty of both levels |
| `make model` | Both Murphi models (about 3.5 minutes) |
| `make place-part cts-part groute-part route-part eco-part final-part gds-part` | Partition flow, one database a stage in `build/psrt_part/`; `PART_DROUTE_ITERATIONS=N` bounds the detailed route so that it ends and writes its database |
| `make check-part` | Floorplan, pin, macro, layer and chain targets of the placed partition |
| `make synth-top place-top cts-top groute-top droute-top repair-top final-top gds-top` | Top flow with the partition views |
| `make check-own` | Scan shift simulation, flat timing with insertion and skew, SLVT share, top IR drop with the partitions' feed points, four-state reset simulation |
| `scripts/bench_sweep.sh -o build/bench_sweep -j 3` | Every testbench run over seeds 1 to 30 |
| `signoff run signoff/psrt_top.toml --only lock,design,bench` | Testbench on the RTL |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The plan: specification, floorplan, clocking, budgets |
| `doc/interface.rst` | The interface definition: ports, link rules, registers |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/models.rst` | The Murphi models, their scope and their findings |
| `doc/integration.rst` | Integration notes |
| `runs/runs.rst` | Table of flow runs and their records |
