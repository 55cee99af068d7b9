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
(`SIGNOFF OPEN psrt_part`, 23 checks pass) routes without a violation and passes DRC, LVS, parasitics, gate-level simulation from
every start, the RTL-to-netlist match, IR drop and hold at every corner.
It misses setup by 5.6 ps on four window outputs against their budget,
the slew limit by up to 30 ps on 88 pins, and the mutant score. The top of run T12 was built against the earlier partition P8B and signed off against P12E (`SIGNOFF FAIL psrt_top`, 20 checks pass): LVS, gate-level simulation and the RTL match pass, and it misses setup by 67.4 ps on the window loop, static IR drop at the partition terminals, the LEF comparison, the slew limit on two pins of the clock multiplexer and one M4 spacing marker that the router did not report.
Figures in this README come from commits 25ee638 and 94d55f8 (runs P12,
P12E, T12) and earlier commits named in each row.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit
it came from. Runs are listed in `runs/runs.rst`; the sign-off reports are
excerpted in `runs/signoff_p12e.txt` and `runs/signoff_t12.txt`. All
timing rests on the register files' typical-only model, so all timing
figures are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff` bench, P12E, 94d55f8 | met |
| Latency, current record | at most 9 cycles | 8 | `signoff` bench, P12E, 94d55f8 | met |
| One core's turn of 64 four-record batches (review S6) | plan, section 6.3 | 3.20 IDs a cycle with the other slot idle, 4.00 with it loaded | `signoff --only bench`, full run, 1db48ce | as planned |
| Testbench runs | 12 runs pass | 12 of 12 at both levels; seeds 1 to 30 of every run pass | `signoff` P12E, 94d55f8; `scripts/bench_sweep.sh`, bb0d3d3 | met |
| Gate-level simulation | every run, every start | partition: 24 of 24 from every start, synthesized and final netlist; top: 24 of 24 | `signoff` gatesim, P12E, T12 | met |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, P12E, 94d55f8 | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition: 23 of 30, 18 of 20 control; top: 23 of 30, 19 of 20 control | `signoff` mutants, testbench of b6d4384 | open |
| RTL to final netlist | matched | partition: 146 of 146 outputs, every register; top: 6 of 6 | `signoff` rtl, P12E, T12 | met |
| Partition cells | estimate 22,000, ceiling 44,000 | 38,251 synthesized, 42,923 placed (33,696 logic) | `signoff` size, P12E | within ceiling |
| Partition timing, extracted | no negative slack | setup SS -5.6 ps (4 window outputs, TNS -16.8 ps), TT +60.6, FF +96.9; hold SS +48.8, TT +30.0, FF +17.6 ps; shift setup +5.30 ns | `signoff` slack, P12E, 94d55f8 | open |
| Partition slew | at most 320 ps | 349.9 ps on 88 pins (SS) | `signoff` electrical, P12E | open |
| Partition utilization | 54% at start | 53.9% at start, 67.1% final; die 99.8 x 96.1 um | P12E | met |
| Top timing, extracted, partition views | no negative slack | func SS -67.4 ps (47 endpoints, TNS -0.80 ns), worst `u_part1/win_head_tag[6]` into `u_part0/pop_count[2]`; hold met; the top was balanced and repaired against P8B's views | `signoff` slack, T12 with P12E, 94d55f8 | open |
| Flat window loop, SS | within 5% (-62 ps) | all paths -81.0 ps (`u_part1` into `u_part0`); window loops of `u_part0`, `u_part1`, `u_part4`, `u_part5` -9.9 to -37.6 ps | `scripts/check_flat.tcl`, T12 with P12E, 94d55f8 | open |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | run T12 | met |
| SLVT share | at most 35% | 30.8% of the block's 376,142 cells | `scripts/check_slvt.tcl`, T12 and P12E | met |
| Clock insertion | at most 595 ps | 556.7 ps flat (shift, SS), 480.1 ps (func, SS) | `scripts/check_flat.tcl`, T12 with P12E | met |
| Clock skew | at most 100 ps | 91.2 ps flat (SS), 50.9 ps (FF); partition alone 20.6 ps | `scripts/check_flat.tcl`; `signoff` clocks, P12E | met |
| Scan chains | 18 chains shift | 18 of 18 (26,565 scan flops) on the routed netlists | `scripts/check_scan.sh`, T12 with P12E | met |
| Detailed routing | no violation | partition: 0 after 13 iterations (P12, 1 h 17 min on 10 threads); top: 0 by the router after 13 iterations (T12) | runs P12, T12 | met |
| Static IR drop | 1.5% a rail at each level (3% in all) | partition 0.39% (2.7 mV); top VDD 3.61%, VSS 3.65% at the partition terminals, spine rails about 1 mV | `signoff` ir, P12E, T12 | open (top) |
| DRC, LVS | clean | partition: DRC and LVS clean; top: LVS clean, one router marker (M4 spacing, VDD to `net11523`), DRC 2 markers of M4 spacing at that spot | `signoff` drc, lvs, routing, P12E, T12 | open (top) |
| Power | none set | partition 42.9 mW (register files 33.7 mW by their Liberty) | `signoff` power, P12E | measured |

A CI dry run on a fresh clone of 25ee638, with an empty HOME, passed all
7 steps in 47 min 45 s, beside a detailed route on 8 threads and two
sign-off runs. Later commits change the global-route stage, which CI does
not run, run records, the README and the pending list.

## What is closed and what is open

Closed, as measured above: the interface definition, the plan and the review
table, the full-size RTL of both levels, the self-checking testbench with its
transaction-level reference model (every model counterexample and review
case is a directed case), the two Murphi models (`make model`), the
constraints of both levels in both modes, the four-state reset simulation
(`make xcheck`), the scan shift simulation, the flat timing and SLVT scripts,
the flow scripts of both levels from synthesis to GDS and hand-off views,
the partition's detailed route, DRC, LVS, gate-level simulation and RTL
match, and full `signoff` runs of both levels.

Open, each with its figure in `signoff/pending`:

- Partition setup and slew. Four window outputs miss their budget by up
  to 5.6 ps through the new port buffers, and 88 pins on nets from the
  input stage to both register file columns reach 349.9 ps of slew at SS
  (limit 320 ps). Neither showed at global route. The global-route stage
  now repairs with a 15% slew margin and a 15 ps setup margin
  (8fb3a58). Run P13 took P12's tree stage through that global route: the
  slew repair added 191 buffers on 73 nets, but the output path stayed at
  -17.0 ps, since its select register fans out through two multiplexer
  stages to the port buffer (282 ps against 265 ps of budget). That path
  is to be restructured before the next route (about 2 hours from the tree
  stage on 10 threads).
- Top timing against the final partition. T12's tree, repair and route
  were made against P8B's views and LEF while the partition was routed
  again (P12E) in the same session. Against P12E's views the window loop
  misses by 67.4 ps (flat: 81.0 ps), because the partition clock pins are
  reached 37 ps apart at SS, and sign-off's LEF comparison fails on the
  obstruction outline. The top is to be synthesized and built again
  against P12E's (or the next partition run's) LEF and views.
- Top IR drop: 3.61% on VDD and 3.65% on VSS at the terminals of all
  eight partition instances (limit 1.5%). The spine rails that dropped
  33.5 mV in T9S read about 1 mV since the halo change (f1e19cf). The rise
  at the partition terminals from T9S's 0.31% has not been explained.
- Top routing: one marker (M4 spacing between VDD and a signal wire at
  82.08, 138.53 um, also two DRC markers) that the detailed router did
  not report, and the slew limit on two pins of the clock multiplexer
  (370.9 ps at SS).
- Mutant scores, both 23 of 30 against a bar of 26 (testbench of
  b6d4384). Partition survivors 5, 16, 18, 21 and 25 are argued to change
  no port with legal traffic, 9 needs a run in the run list's last entry
  that the grant rule does not allow, and 13 a pop across three runs,
  which the interface definition (section 8.3) forbids. Top survivors 0,
  8, 21, 22 and 26 are argued to change no port, 18 changes only how the
  IDs of batches shorter than four records are split over beats, and 17
  delays the internal reset by one cycle, within the four cycles that the
  interface definition (section 6) allows.
- In the three cycles after a bin end, the other slot may send a partial
  beat between two consecutive batches of one core (interface definition,
  section 5.4). Throughput over the workload is not affected.
- The cause of the 8-cycle latency cases of `test=latency` (bound 9
  cycles) has not been traced.
- The ECO revision and the hand-off of both revisions.

The RTL has not changed since 5e92806, before the first full sign-off
runs. The partition's reset, gate-level and RTL-match misses were closed
in the testbench and in synthesis, and no open item above calls for an
RTL change, but the freeze is declared only once the top meets timing
against the final partition, since the window loop is the one path that
could still need one.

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
| `make check-own` | Scan shift simulation, flat timing with insertion and skew, SLVT share, four-state reset simulation |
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
