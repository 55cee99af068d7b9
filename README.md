# Inveraray-PSRT primitive sorter

The primitive sorter is the binned-replay merge of an eight-core tile-based
GPU. Each geometry core streams its binned primitive records for the two bins
in flight, and the block merges the eight streams so that every bin reaches
the raster front end in API order, at four primitive IDs a cycle. It is built
on ASAP7 at 800 MHz as eight identical hardened partitions (`psrt_part`, one
per core, each with four `fakeregfile_128x64` macros) and a merge top
(`psrt_top`) that holds the batch-owner table, the slot tokens, the skip, the
splice and the replay link.

![Placed top](runs/psrt_top_placed.png)

*The placed top (run T9): two rows of four partitions, the lower row
mirrored, around the 40.5 um spine that holds the merge logic. The shaded
east half of partition 7 is kept free of top signal wires on M7 for the
ECO's replay pins. The routed top is in `runs/psrt_top_routed.png` and
the placed partition of run P4 in `runs/psrt_part_placed.png`, the
routed partition of run P8B in `runs/psrt_part_routed.png`.*

The design is **not signed off**. Both levels have had their first full
`signoff` run: the partition on
run P8B, whose detailed route was bounded at 13 iterations and left 653
router violations, and the top on run T9S, the routed top of T9R with its
GDS merged with P8B's and timed against P8B's views. The partition fails
routing, DRC, LVS and parasitics where the route is unfinished, misses
setup by 2.7 ps and hold by 6.0 ps, and fails the all-ones start of the
gate-level simulation, the RTL-to-netlist match and the mutant score. The
top (22 checks pass) misses setup by 32.1 ps on the window paths, static
IR drop on VSS, the partition LEF check, port buffers, DRC inside the
partitions and the level check that waits on the partition; its routing,
LVS, gate-level simulation, RTL match and equivalence pass. Figures in this README come from commits a96f1b6 (runs
P8B, T9S, T10), 4090d7d (run T11) and earlier commits named in each row.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit
it came from. Runs are listed in `runs/runs.rst`; the sign-off reports are
excerpted in `runs/signoff_p8b.txt` and `runs/signoff_t9s.txt`. All timing
rests on the register files' typical-only model, and the partition's
figures on a route with 298 open nets, so all are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff --only bench`, workload run, 1db48ce | met |
| Latency, current record | at most 9 cycles | 6 | `signoff` bench, run P8B, a96f1b6 | met |
| One core's turn of 64 four-record batches (review S6) | plan, section 6.3 | 3.20 IDs a cycle with the other slot idle, 4.00 with it loaded | `signoff --only bench`, full run, 1db48ce | as planned |
| Testbench runs | 12 runs pass | 12 of 12 at both levels; seeds 1 to 30 of every run pass | `signoff` P8B and T9S, a96f1b6; `scripts/bench_sweep.sh`, d13f8d5 | met |
| Gate-level simulation | every run, every start | top: 24 of 24; partition: 0 of 24 (all-ones start, reset settles one cycle late) | `signoff` T9S, P8B, a96f1b6 | open (partition) |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff` coverage, P8B and T9S, a96f1b6 | met |
| Mutants caught | 26 of 30, 14 of 20 control | top: 24 of 30, 19 of 20 (d13f8d5); partition: 21 of 30 | `signoff` mutants | open |
| RTL to final netlist | matched | top: 6 of 6; partition: 44 of 146 outputs and 572 registers unmatched | `signoff` rtl, T9S, P8B | open (partition) |
| Partition cells | estimate 22,000, ceiling 44,000 | 37,960 synthesized, 40,121 placed (33,318 logic) | `signoff` size, P8B | within ceiling |
| Partition timing, extracted | no negative slack | setup SS -2.7 ps (1 endpoint), TT +63.7, FF +99.9; hold FF -6.0 ps (5 endpoints), TT +3.0, SS +12.6; shift setup +5.39 ns | `signoff` slack, P8B, a96f1b6 | open |
| Partition utilization | 54% at start | 53.9% at start, 65.6% final; die 99.8 x 96.1 um | P8B | met |
| Top timing, extracted, partition views | no negative slack | func SS -32.1 ps (113 endpoints, TNS -1.08 ns), worst `u_part4/win_head_tag[11]` into `u_slot_arbiter`; hold met | `signoff` slack, T9S, a96f1b6 | open |
| Top timing at global route, routed partition's views | no negative slack | +0.1 ps; hold +33.8 ps (SS), +10.1 ps (FF) | run T11, 4090d7d | met (estimate) |
| Flat window loop, SS | within 5% (-62 ps) | farthest (`u_part0`) +6.3 ps, nearest (`u_part2`) +233.3 ps; all paths -22.8 ps (out of `u_part4`) | `scripts/check_flat.tcl`, T9S with P8B (2,384 open-net parasitics missing, so the check fails) | met (estimate) |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | run T9 | met |
| SLVT share | at most 35% | 32.5% of the block's 353,609 cells | `scripts/check_slvt.tcl`, T9S and P8B | met |
| Clock insertion | at most 595 ps | 529.1 ps flat (shift, SS), 479.9 ps (func, SS) | `scripts/check_flat.tcl`, T9S with P8B | met |
| Clock skew | at most 100 ps | 81.7 ps flat (SS); partition alone 36.3 ps | `scripts/check_flat.tcl`; `signoff` clocks, P8B | met |
| Scan chains | 18 chains shift | 18 of 18 (26,565 scan flops) on the routed netlists | `scripts/check_scan.sh`, T9S with P8B | met |
| Detailed routing | no violation | top: 0 (T9R); partition: 653 after 13 iterations (P8B), 286 after 18 (P8R, stopped) | runs T9R, P8B, P8R | open (partition) |
| Static IR drop | 1.5% a rail at each level (3% in all) | partition 0.71% (4.9 mV); top VDD met, VSS 4.79% (33.5 mV at `place6553`) | `signoff` ir, P8B, T9S | open (top VSS) |
| DRC, LVS | clean | partition: 51 markers in 5 rules, 77 shorts, 298 opens; top: routing and LVS clean, DRC 43 markers, all inside the partitions | `signoff` drc, lvs, P8B, T9S | open |
| Power | none set | partition 43.1 mW (register files 33.7 mW by their Liberty) | `signoff` power, P8B | measured |

A CI dry run on a fresh clone of d9b3b5c, with an empty HOME, passed all
7 steps in 38 min 39 s, beside a detailed route on 14 threads. Later
commits change flow stages after detailed routing, docs and run records,
which CI does not run.

## What is closed and what is open

Closed, as measured above: the interface definition, the plan and the review
table, the full-size RTL of both levels, the self-checking testbench with its
transaction-level reference model (every model counterexample and review
case is a directed case), the two Murphi models (`make model`), the
constraints of both levels in both modes, the four-state reset simulation
(`make xcheck`), the scan shift simulation, the flat timing and SLVT scripts,
the flow scripts of both levels from synthesis to GDS and hand-off views,
and the first full `signoff` runs of both levels.

Open, each with its figure in `signoff/pending`:

- Partition detailed routing. The router's violations gather among queue
  0's run list and head window, between x = 20 and 38 um below queue 0's
  inner bank, where the wires from the queue channel to the export logic
  and the window pins pass through (runs P4, P8, P8B). The router's full
  run needs about 5 hours on 14 threads to reach 286 violations (P8R), and
  a second `detailed_route` on a routed database starts the whole route
  again (P8C). Routing, DRC, LVS and parasitics of the partition follow
  from it.
- Partition port buffers (149 ports meet logic directly) and the FF hold
  miss into the register files' write data: both need the partition to be
  placed and routed again.
- The all-ones start of the gate-level simulation: rp_valid and dst_ready
  stay high into the second cycle of reset, because the reset reaches the
  output registers through the synchronizer and a registered stage. The
  RTL or the bench's settling window is to be settled against the plan
  (section 6).
- The RTL-to-netlist match of the partition: synthesis merged or renamed
  registers that the match does not pair (the final netlist equals the
  synthesized one).
- Top timing through the routed partition's views: T9S misses by 32.1 ps.
  The top's tree was balanced to the partition latency of P4's tree stage
  (162 ps), and the routed partition's is about 204 ps. The tree built
  again against the routed partition's views meets at global route (run
  T11, +0.1 ps, hold +10.1 ps at FF); against views of the global-routed
  partition it missed the window loop by 102 ps (run T10), since those
  estimates make the window arcs 80 ps slower. The top is to be built
  again from its floorplan with the routed partition's final LEF
  (`macros` fails on the LEF's new obstruction edges) and views, then
  routed, extracted and repaired.
- Top IR drop on VSS (4.79% against 1.5%) while VDD meets. The drop lies
  on the two VSS rails at y = 101.52 and 139.86 um, exactly on the edge
  of the partition grid's 1.08 um halo around the partitions, so the M5
  stripes and their vias likely stop short of them (not yet confirmed by
  a run).
- Mutant scores: top 24 of 30 (survivors 0, 8, 21, 22 and 26 are argued to
  change no port with legal traffic, 99 needs `keep = 10`, which the
  interface definition forbids, and 18 changes only how the IDs of batches
  shorter than four records are split over beats); partition 21 of 30.
- In the three cycles after a bin end, the other slot may send a partial
  beat between two consecutive batches of one core (interface definition,
  section 5.4). Throughput over the workload is not affected.
- The ECO revision and the hand-off of both revisions.

The RTL is not frozen: the partition's all-ones reset settling in the
gate-level simulation may call for an RTL change to the reset of the
output registers.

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
