# Inveraray-PSRT primitive sorter

The primitive sorter is the binned-replay merge of an eight-core tile-based
GPU. Each geometry core streams its binned primitive records for the two bins
in flight, and the block merges the eight streams so that every bin reaches
the raster front end in API order, at four primitive IDs a cycle. It is built
on ASAP7 at 800 MHz as eight identical hardened partitions (`psrt_part`, one
per core, each with four `fakeregfile_128x64` macros) and a merge top
(`psrt_top`) that holds the batch-owner table, the slot tokens, the skip, the
splice and the replay link. It ships in two revisions: the base, and the ECO
revision that moves the replay link to the south edge for the GPU floorplan
that moves the raster front end.

![Routed partition](runs/psrt_part_routed.png)

*The routed partition (run P15, the layout of P16): the four register
files stand in two columns against the side edges, queue 0 in the west and
queue 1 in the east, with the core link pins on the north edge and the
window pins centred on the south edge. The placed partition is in
`runs/psrt_part_placed.png`, the placed and routed top in
`runs/psrt_top_placed.png` and `runs/psrt_top_routed.png`.*

## Status

This is release 1.0 (section Release 1.0 names its commit). **Neither
revision is signed off.**

- The partition `psrt_part` is signed off: run P16 ends with SIGNOFF PASS
  (29 checks, `runs/signoff_p16.txt`). Both revisions use it unchanged.
- The base top is run T18: T15's routed top (T13's route through the
  flavor ECO) with a strap band added to its grid, and P16's views. It
  passes 27 checks (`runs/signoff_t18.txt`), IR drop (1.365%) and levels
  among them. It misses setup by 12.8 ps at SS on one
  window loop endpoint and the mutant score (24 of 30, bar 26). The DRC
  of T15 without the band passed in a run of its own; the DRC of T18
  itself was stopped after 42 of its 220 windows, because it would not
  have ended before this release. Flat timing misses by 28.0 ps at SS,
  and the latency bound of 9 cycles is missed behind 36 or more empty
  batches.
- The ECO revision (run E1: the ECO stages of 7bdb0b1 on T15, then the
  strap band, judged with the configuration of 3d8b2c8,
  `runs/signoff_e1.txt`) moves the 100 replay pins to the east quarter of
  the south edge in the committed order, with the clock tree and the
  partitions unchanged and 149 of the 983 allowed top cells added or
  moved. It passes 25 checks and misses setup at SS by 38.5 ps on
  `rp_ready` and by 38.4 ps on the replay outputs against the 812 ps
  budget, and 26 pins at its moved port buffers break the slew limit
  (worst 413.5 ps).

`signoff run --release` was run on the partition, which it fails on the
release bar for mutants, and not on the tops (section Release 1.0).
Every open item stands in `signoff/pending` with its figure. Figures in this README come from the commits that each row
names: 4a3f66e and ab4626b (partition P16), d2fbe42 (top T15, built on
T13's route), 7908951 and later (testbench, mutants, flat timing and own
checks on T15 with P16), 82092ce (T18, the base with the strap band) and
the ECO revision's commits named below.

## Targets and results

The table compares each target of the block implementation specification
with the measured figure of each revision. All timing rests on the
register files' typical-only model, so every timing figure is an
estimate. Runs are listed in `runs/runs.rst`.

| Target | Limit | Base: measured | Base: run, commit | ECO revision: measured | State |
|---|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff` bench, T15 with P16, 7908951 | 3.99 (RTL unchanged) | met |
| Latency, current record | at most 9 cycles | 8 in the sign-off bench; 10 behind 36 empty batches and 64 behind 255 (`make check-skip-latency`) | `signoff` bench and `test=skip_latency`, 7908951 | unchanged RTL | open |
| Testbench runs | every run passes | 12 of 12 at the top, 3 of 3 in the partition bench, 12 of 12 with the window checks | `signoff` bench, `make check-windows`, 7908951 | 16 of 16 bench items (E1) | met |
| RTL coverage | 90% lines and branches | top 100% and 100%, partition 100% and 100% | `signoff` coverage, 7908951, ab4626b | n/a | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition 26 of 30 with its own bench (24 of 30 at release); top 24 of 30, 19 of 20 control | `signoff` mutants, P16 and T15, 7908951 | n/a | partition met, top open |
| Equivalence, RTL match | proved, matched | both levels pass | `signoff` equiv and rtl, P16, T15 | pass (`signoff` equiv, rtl) | met |
| Partition timing | no negative slack | setup SS +6.7 ps, TT +78.7, FF +118.5; hold SS +51.9, TT +33.6, FF +20.4 ps; shift setup +5.27 ns | `signoff` slack, P16, ab4626b | same partition | met |
| Partition slew | at most 320 ps | worst 285.6 ps (P15: 334.2 ps on 5 pins) | `signoff` electrical, P16, ab4626b | same partition | met |
| Top timing, partition views | no negative slack | func SS -12.8 ps on 2 of 4,955 endpoints (`u_part4/win_next_end[1]` into `u_part4/pop_count[0]`), TT +176.6, FF +241.7; hold SS +30.3, FF +8.6 ps; shift hold FF +6.0 ps | `signoff` slack, T18, 82092ce | func SS -38.5 ps on 161 of 4,955 endpoints (`rp_ready` into `u_replay_out`), TT and FF pass | open |
| Replay link budgets | base 625 ps in and out; ECO 812 ps | met in the base | `signoff` slack, T15 | 812 ps: `rp_ready` -38.5 ps and outputs -38.4 ps (8 of 134 endpoints) at SS | base met, ECO open |
| Core-link inputs | base 500 ps; ECO 560 ps | met in the base | `signoff` slack, T15 | 560 ps: met (+300.2 ps at SS in the flow's timing) | met |
| Flat timing across the hierarchy | no negative slack | func SS -28.0 ps (TNS -0.69 ns, 7 groups); func FF, shift SS and shift FF pass (hold +8.5, +30.3, +3.3 ps) | `scripts/check_flat.tcl`, T15 with P16, 014802c | func SS -42.6 ps (TNS -3.10 ns: the replay ports and the same window loop groups); func FF, shift SS, shift FF pass (hold +8.5, +30.3, +3.3 ps) (E1, `make check-flat-eco`) | open |
| Clock insertion | at most 595 ps | 557.3 ps flat (shift SS), 483.8 ps (func SS) | `scripts/check_flat.tcl`, T15 with P16 | clock tree frozen | met |
| Clock skew | at most 100 ps | 71.2 ps flat (SS), 53.4 ps (FF); partition alone 16.0 ps | `scripts/check_flat.tcl`; `signoff` clocks, P16 | clock tree frozen | met |
| SLVT share | at most 35% | 33.6% of 376,289 cells (partition 34.6%) | `scripts/check_slvt.tcl`, T15 with P16 | 33.7% of 376,317 cells (E1) | met |
| Static IR drop | 1.5% a level (3% in all) | partition 0.388%; top by sign-off 1.319% VDD, 1.365% VSS with the strap band (3.62%, 3.67% without it); own check 1.442% VDD, 1.457% VSS | `signoff` ir, P16 and T18, 82092ce; `make check-ir`, T18 | 1.319% VDD, 1.365% VSS with the same band (E1) | met in the base |
| DRC, LVS, routing | clean | partition clean; base top LVS and routing clean (T18), DRC clean on T15 without the band (220 windows) | `signoff` drc, lvs, routing, P16, T15 and T18 | LVS and routing clean; DRC not run | base DRC of T18 not finished, ECO DRC not run |
| Scan chains | 18 chains shift | 18 of 18 (26,805 scan flops) | `scripts/check_scan.sh`, T15 with P16 | 18 of 18 (E1) | met |
| Four-state reset | no unknown control output | pass | `make xcheck` | RTL unchanged | met |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | T12 floorplan | unchanged | met |
| Die area (outline at freeze) | partition 9,600 um2, top 104,300 um2 | 9,592 um2 and 104,263 um2 | `signoff` goals, P16 and T15 | unchanged | met |
| ECO limits | 3% of top cells, 1% of partition cells added or moved; clock cells frozen | n/a | n/a | top 28 added, 121 moved, 120 resized in place (limit 983); partition 0 (limit 429); 129 clock cells unchanged in master, place and orientation | met |
| Power | none set | partition 43.1 mW (register files 33.7 mW by their Liberty), top 353.5 mW | `signoff` power, P16 and T15 | 353.7 mW (E1) | measured |

## What is closed and what is open

Closed: the interface definition, the plan and its two review tables, the
full-size RTL of both levels (frozen at 4d39593), the self-checking
testbench and its reference model, the two Murphi models, the constraints
of both levels in both modes, the flow scripts of both levels from
synthesis to GDS and hand-off views, the partition's sign-off (P16), and
the base top's routing, LVS, IR drop, gate-level simulation, RTL match,
equivalence, slew and clock checks, and the hand-off folders of both
revisions.

Open, each with its figure in `signoff/pending`:

- **Top setup, -12.8 ps** (T15). The last top gate of the path,
  `gen_pop[4].u_pop_slice/_213_`, drives 117 um of wire (32.8 fF, 150 ps
  of slew) to one buffer. Three attempts missed: flavor and size swaps
  cannot mend the wire (T14, T15); the repeater stage
  (`flow/psrt_top/fix.tcl`, `make fix-top`) split five such nets, but its
  local route left 66 router markers that two reroutes of the marked nets
  kept (T17, `runs/top_fix_t17.rst`), so it is not part of the chain to
  the final database. The third trial of T16 stopped with "no wire left to
  take off" because the stage read its own log file before the tool had
  written it; the stage now reads the router's messages from a tee of the
  logger. A full new route after the repeaters, or pop slices placed
  beside the partitions' `pop_` pins in a new top placement, was not run.
- **Flat timing, -28.0 ps at func SS** in 7 groups of window loop
  crossings. The partition views give each input check as one value
  without OCV, so the top timed against them reads about 18 ps better
  than flat timing. New window-loop budgets with that gap, or views with
  OCV on their check arcs, need a new partition run, which was not made.
  Shift FF now passes: its hold miss of 0.6 ps came from the flat check
  counting port budgets from a partition flop, and it now reads the top's
  resolved SDC.
- **Top mutants, 24 of 30** (bar 26). Mutant 17 is now caught by the
  reset edges of the interface definition, section 6. Survivors 18 and 21
  change only partition ports, which `make check-windows` catches but the
  sign-off mutants, run on one flat netlist, cannot see. The reasons for
  0, 9, 22, 26 and control 99 are in the pending row.
- **Latency behind empty batches.** A record that is current on arrival
  by the interface definition, section 5.4, waits floor(E/4) + 1 cycles
  behind E empty batches while a live core has not yet sent the bin, 64
  cycles behind 255 (plan section 5.1). `make check-skip-latency` fails on
  it. The run stays out of the sign-off bench so that the bench still
  scores coverage and mutants. Closing it needs a faster skip (an RTL
  change after the freeze) or a condition that the front end's owner
  accepts.
- **Two router markers of P15/P16** in queue 0 (an M3 spacing to VSS and
  a V4 cut spacing). Sign-off counts no router violation and its DRC
  finds none; moving the cells apart needs a new partition route.
- **Reproducibility.** The top's recorded database comes from T13, whose
  stages ran on 4 to 8 threads while `TOP_THREADS` is 4, so a rebuild of
  the top from synthesis with `make` need not repeat it. The partition
  chain is pinned at 10 threads and its detailed route at 14; a Makefile
  fault passed the 14 on to every earlier stage and is fixed (014802c).
  No top was rebuilt from synthesis against P16's views.
- **Wall time of `make signoff`.** It was not measured from a clean
  checkout. From the stage times of P15 and T12 to T15 it is about 10
  hours on this machine: the partition to its views about 3 h (2 h 15 min
  of it in detailed route), the top after them about 4 h 30 min (detailed
  route 1 h 30 min, repair with its new route 1 h 30 min), the top's DRC
  about 2 h on 4 threads, and the ECO revision about 1 h. That is over
  the 5 hours that a release run should take.
- **ECO revision, run E1** (`runs/top_eco_e1.rst`, sign-off excerpt
  `runs/signoff_e1.txt`). The pins, the clock tree, the partitions,
  equivalence, LVS and routing are as required. Setup at SS misses by
  38.5 ps on `rp_ready` (the confined repair took it from -122.9 ps to
  that; the rest is lost in a 99-load enable net that the repair timed on
  estimated wires) and by 38.4 ps on the replay outputs, because 36 of the
  100 long replay nets took the 4.3 um channel east of `u_part7` on M2 and
  M3 instead of M7 over the partition. The moved port buffers drive 26
  pins over the slew limit (worst 413.5 ps). The own pin check fails on
  that route. Its DRC was not run. Scan shifts through all 18 chains, the
  SLVT share is 33.7%, and flat timing misses by 42.6 ps at func SS and
  passes at FF and in shift mode. Next: a repeater on each long replay net at the spine's
  south edge above its pin, and a second confined repair of the
  `rp_ready` cone on the ECO's extracted wires. `signoff run -v` does not
  say which `[[timing.port]]` entry binds a port, so that every `rp_` and
  `core` port is held to the ECO figure rests on the configuration's
  entries and the ECO SDC (`constraints/psrt_top_eco_func.sdc`), whose
  budgets the flow's timing above uses.

## Release 1.0

Release 1.0 is the commit that the line at the end of this section
names. It holds both revisions' sources, scripts, constraints and sign-off
configurations, and `make handoff` writes their views into
`build/handoff/base` and `build/handoff/eco`: GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF at each corner (one set of extraction rules serves
all three) and SDC of modes `func` and `shift`, for `psrt_top` and
`psrt_part`. Both folders were written from the databases above
(T18 and E1 with P16). The top's SPEF in them was extracted before the
strap band was added, and the band adds only supply metal.

`signoff run --release` was run on the partition only. It ends with
SIGNOFF FAIL: at a release only the design's own bench counts for
mutants, which then reads 24 of 30 (two proved equivalent) against the
bar of 26, while the partition's own bench brings it to 26 in the normal
run. It was not run on either top configuration, because each run needs
a full DRC of about two hours and both have open items, which a release
run fails by rule.

| Revision | Level | Verdict of the last full run | Run |
|---|---|---|---|
| Base | `psrt_part` | SIGNOFF PASS | P16, `runs/signoff_p16.txt` |
| Base | `psrt_top` | not signed off: setup, mutants open; DRC of T18 not finished | T18, `runs/signoff_t18.txt` |
| ECO | `psrt_part` | SIGNOFF PASS (the partition is unchanged) | P16 |
| ECO | `psrt_top` | SIGNOFF FAIL: setup, slew, mutants; DRC not run | E1, `runs/signoff_e1.txt` |

Release 1.0: commit 5d52dd8 on main (2026-12-27). A CI dry run (`.ci/run`) on a fresh clone of c792893, which adds only this line's first form to the release, passed all 7 steps in about 19 min with an empty HOME.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Rumur
(Debian package `rumur`, for `make model` only).

| Command | Result |
|---|---|
| `.ci/run` | The test command: sign-off of function, partition flow to global placement, floorplan check, early sign-off of both levels |
| `make signoff` | Both levels of both revisions from synthesis to GDS, the `signoff` command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both levels, one folder per revision |
| `make model` | Both Murphi models (about 3.5 minutes) |
| `make place-part cts-part groute-part route-part eco-part final-part gds-part` | Partition flow, one database a stage in `build/psrt_part/` |
| `make synth-top place-top cts-top groute-top droute-top repair-top eco-top final-top gds-top` | Top flow with the partition views |
| `make fix-top` | Repeater stage on the routed top (not in the chain, see above) |
| `make eco-top-rev signoff-eco check-eco` | ECO revision of the top from the base's final database (`flow/psrt_top_eco`), its sign-off and its own checks (clock cells, cell counts, replay pins, partition pins and views) |
| `make check-own` | Scan shift simulation, flat timing, SLVT share, top IR drop with the partitions' feed points, four-state reset simulation, window checks, the skip latency run |
| `make check-part` | Floorplan, pin, macro, layer and chain targets of the placed partition |
| `scripts/bench_sweep.sh -o build/bench_sweep -j 3` | Every top testbench run over seeds 1 to 30, with the window checks bound to each partition |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The plan: specification, floorplan, clocking, budgets, the ECO revision |
| `doc/interface.rst` | The interface definition: ports, link rules, registers |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/models.rst` | The Murphi models, their scope and their findings |
| `doc/integration.rst` | Integration notes for both revisions |
| `runs/runs.rst` | Table of flow runs and their records |
