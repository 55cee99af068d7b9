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

*The placed top (run T4): two rows of four partitions, the lower row
mirrored, around the spine. The shaded east half of partition 7 is kept free
of top signal wires on M7 for the ECO's replay pins. The placed partition is
in `runs/psrt_part_placed.png`.*

The design is **not signed off**. The RTL, the testbench, the protocol
models and the flow of both levels through global routing are in place, and
the partition's detailed routing, GDS and views are scripted. The top misses
setup by about 0.3 to 0.5 ns after global routing, in the window loop and the
skip, and no level has had a full `signoff` run yet.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit it
came from. Runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff --only bench`, workload run, 1db48ce | met |
| Latency, current record | at most 9 cycles | 6 | `signoff --only bench`, 1db48ce | met |
| One core's turn of 64 four-record batches (review S6) | plan, section 6.3 | 3.20 IDs a cycle with the other slot idle, 4.00 with it loaded | `signoff --only bench`, full run, 1db48ce | as planned |
| Testbench runs | 12 runs pass | 12 of 12, 8 s of simulation; seeds 1 to 30 of every run pass | `signoff --only bench`, `scripts/bench_sweep.sh`, 1db48ce | met |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage`, 1db48ce | met |
| Mutants caught | 26 of 30, 14 of 20 control | 24 of 30, 19 of 20 | `signoff --only mutants`, 1db48ce | open (all), met (control) |
| Partition cells | estimate 22,000, ceiling 44,000 | 37,960 synthesized, 41,616 after global routing | runs P2, P3, 337a7d4 | within ceiling |
| Partition timing, SS | no negative slack | global route: WNS -11.3 ps, TNS -54.9 ps; hold +33.5 ps (SS), +9.6 ps (FF) | run P3, 337a7d4 | open |
| Partition utilization | 54% at start | 53.9% at start, 66% after global routing | runs P2, P3 | met |
| Top placed WNS | within 5% of 1.25 ns (-62 ps) | -69.9 ps, TNS -1.83 ns | run T4, 5e92806 | open |
| Top timing after global routing, SS | no negative slack | WNS -311 ps to -535 ps | run T7, 337a7d4 | open |
| Channels between partitions | at most 12 um | 8.1 um (die 431.9 x 225.2 um) | run T4 | met |
| SLVT share | at most 35% | 30.5% of the block's cells (placed databases) | `scripts/check_slvt.tcl`, runs P2 and T2 | met at placement |
| Clock insertion | at most 595 ps | 583 ps at the top's registers, SS, global route | run T7 | estimate, met |
| Clock skew | at most 100 ps | 113 ps over the block, SS, global route | run T7 | open |
| Scan chains | 18 chains shift | 18 of 18 on the placed netlists | `scripts/check_scan.sh` | met at placement |
| Static IR drop | 3% a rail | not run | none | open |
| DRC, LVS, antennas | clean | not run | none | open |

The top's figures of run T7 rest on partition views from the partition's
clock tree stage, and every timing figure rests on the register files'
typical-only model, so they are estimates. A CI run on a fresh clone of
396fab9 passed in 21 minutes.

## What is closed and what is open

Closed, as measured above: the interface definition, the plan and the review
table, the full-size RTL of both levels, the self-checking testbench with its
transaction-level reference model (every model counterexample and review
case is a directed case), the two Murphi models (`make model`), the
constraints of both levels in both modes, the four-state reset simulation
(`make xcheck`), the scan shift simulation, the flat timing and SLVT scripts,
and the flow scripts of both levels from synthesis to GDS and hand-off views.

Open, each with its figure in `signoff/pending`:

- Top timing. The window loop carries the token owner's room across the
  spine in one cycle, and about 450 ps of the period are spent inside the two
  partitions of a loop path (runs T4 and T7). The next step is to register
  the partition's exported run status at its pins.
- The partition's window pins were 24 nm wide, which the kit's M3 width
  table does not allow, so the top's router could not reach them (DRT-0073,
  run T7). The pin stage now places 18 nm pins (be7fb1a), but the partition
  has not been rerun with them.
- Partition detailed routing, GDS and views, and the full `signoff` runs of
  both levels in both modes. DRC, LVS, antennas and IR drop have not been run.
- Clock skew at the top (113 ps at global route).
- Mutant score over all modules (24 of 30). Five survivors are argued to
  change no port with legal traffic, two are open.
- In the three cycles after a bin end, the other slot may send a partial
  beat between two consecutive batches of one core (interface definition,
  section 5.4). Throughput over the workload is not affected.
- The ECO revision and the hand-off of both revisions.

The RTL is not frozen, because the top's timing still calls for RTL changes.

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
| `make place-part cts-part groute-part route-part final-part gds-part` | Partition flow, one database a stage in `build/psrt_part/` |
| `make check-part` | Floorplan, pin, macro, layer and chain targets of the placed partition |
| `make synth-top place-top cts-top groute-top droute-top final-top gds-top` | Top flow with the partition views |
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
