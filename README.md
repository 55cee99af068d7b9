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

*The placed top (run T2): two rows of four partitions, the lower row
mirrored, around the spine. The shaded east half of partition 7 is kept free
of top signal wires on M7 for the ECO's replay pins. The placed partition is
in `runs/psrt_part_placed.png`.*

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through placement of both levels are in place. The clock trees,
routing, GDS and the sign-off runs of every level are still to come.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit it
came from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff --only bench`, workload run, e8fd471 | met |
| Latency, current record | at most 9 cycles | 6 | `signoff --only bench`, latency run, e8fd471 | met |
| Testbench runs | 12 runs pass | 12 of 12 | `signoff --only bench`, 24ccff7 | met |
| RTL coverage | 90% lines and branches | passed | `signoff --only coverage`, 24ccff7 | met |
| Mutants caught | 26 of 30, 14 of 20 control | 18 of 30, 18 of 20 | `signoff --only mutants`, e8fd471 RTL | open (all), met (control) |
| Partition cells | estimate 22,000, ceiling 44,000 | 37,960 synthesized, 38,133 placed | run P2, e8fd471 | within ceiling |
| Partition placed WNS | within 5% of 1.25 ns (-62 ps) | -13.0 ps, TNS -103.9 ps | run P2, e8fd471 | met |
| Top placed WNS | within 5% of 1.25 ns (-62 ps) | -152.3 ps, TNS -17.2 ns | run T2, e8fd471 | open |
| Window loop at the top (partition Liberty) | within 5% of the period | -71.6 ps | run T2, e8fd471 | open |
| Partition utilization at start | 54% | 53.9% (99.8 x 96.1 um) | run P2, e8fd471 | met |
| Channels between partitions | at most 12 um | 8.1 um (die 431.9 x 225.2 um) | run T2, e8fd471 | met |
| SLVT share | at most 35% | 31.2% in the partition, top not counted | run P2, e8fd471 | partition met |
| Clock insertion, skew | 595 ps, 100 ps | no clock tree yet | none | open |
| Setup and hold, both modes, SS and FF | no negative slack | not run | none | open |
| Static IR drop | 1.5% a level | not run | none | open |
| DRC, LVS, antennas | clean | not run | none | open |

Every timing figure is at the slow corner with ideal clocks and placement
parasitics, and rests on the register files' typical-only timing model, so it
is an estimate. A CI run on a fresh clone took 19 to 24 minutes.

## What is closed and what is open

Closed, as measured above: the interface definition, the plan and the review
table, the full-size RTL of both levels, the self-checking testbench with its
transaction-level reference model, the two Murphi models (`make model`), the
constraints of both levels in both modes, the four-state reset simulation
(`make xcheck`), and the partition flow through detailed placement and
abstract.

Open, each with its figure in `signoff/pending`:

- Mutant score of the testbench over all modules (18 of 30), and partial
  beats inside a bin in the workload run with another seed (+seed=10).
- Top placed timing (run T2): the skip's search from the far partitions'
  run status (-152.3 ps) and the wire of the window loop (-71.6 ps).
- The SLVT share over the whole block, and flat timing across the levels.
- Clock trees, routing, GDS, parasitics, IR drop, DRC and LVS of both levels,
  and the `signoff` runs that judge them.
- The scan shift simulation, the flat timing across the hierarchy and the
  insertion and skew script.
- The ECO revision and the hand-off views.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, and Rumur (Debian package `rumur`, for
`make model` only).

| Command | Result |
|---|---|
| `.ci/run` | The test command: sign-off of function, partition flow to global placement, floorplan check, early sign-off of both levels |
| `make all` | Every result so far: both levels through placement, the abstract, the checks and the pictures |
| `make model` | Both Murphi models (about 3.5 minutes) |
| `make synth-part place-part dplace-part abstract-part` | Partition flow, one database a stage in `build/psrt_part/` |
| `make check-part` | Floorplan, pin, macro, layer and chain targets of the placed partition |
| `make synth-top place-top` | Top flow with the partition abstract |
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
