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
`runs/psrt_part_placed.png`, the placed top in `runs/psrt_top_placed.png`
and the routed top of run T23 in `runs/psrt_top_routed.png`.*

## Status

This is main after release 1.0 (section Release 1.0 names the release
commit). **Neither revision is signed off.** In the top's RTL of
f6bfaf9 a RETIRE acts in the same cycle as the splice and the skip, so
RETIRE traffic costs no replay cycle (`runs/top_retire_t24.rst`).
eb0b3f5 takes the RETIRE's selects off the ends of the slot paths, and
`make check-formal` proves that form against f6bfaf9's. The function
checks of the top pass on it (35a60e2), with mutants at 26 of 30. The
base top's layout figures below come from run T23 (the scripts of
ab6d854 with the chain stage that e361977 adds), the ECO revision's from
run E5, which e361977's `make` built on T23, both of the RTL before
f6bfaf9, and other figures from the commits that each item names.

- **The layouts are of the earlier RTL.** No top of the present RTL has
  been routed. The slot paths that the RETIRE repair lengthened set the
  top's timing (`runs/top_route_t25.rst`):
  - T25, `make groute-top` on f6bfaf9's RTL against the rebuilt
    partition P17, reads -33.6 ps at global route with no overflow.
  - T26, the slot form of eb0b3f5, reads -42.0 ps, because the tree
    builder clocked the top's registers 24 ps before the partitions' flops.
  - T27 takes T26's placement through the clock tree stage of 35a60e2,
    which balances the register tree against the partitions, and reads
    -24.5 ps on 42 endpoints (TNS -323.7 ps) with no overflow. Its
    detailed route (`make droute-top`, 8 threads) ended with no marker
    after 2 h 28 min, but extracted it reads -100.2 ps (TNS -13,236 ps),
    from the skip's cursor into the slot arbiter and the slot registers.
    The extraction gives 1.24 times the wire capacitance of the global
    route estimate on the worst paths' nets (1.41 times that of the
    placement estimate), and the owner table that the cursor reads sits
    about 120 um from the slots.
  - From 1a993db the repair stage delays the register tree by up to three
    buffers against the partitions, which the partition-to-register paths
    need and the paths that the registers launch can spare. T27's repair
    stage added three and estimated +28.9 ps after sizing, but its new
    route, extracted, reads -54.3 ps (TNS -2,814 ps, hold +11.8 ps at
    FF, no marker): the stage had timed every net that it changed with no
    wire (`EST-0027`), a weakness that the repair and repeater stages
    keep on main.
  - b32b5e2 scales the kit's wire capacitance to T27's extraction
    (`flow/psrt_top/rc.tcl`). T28, T27's netlist placed again with it,
    reads -35.8 ps at global route and, routed with no marker in 1 h
    51 min, -34.8 ps extracted (TNS -782 ps, hold +1.7 ps at FF). With
    b32b5e2's scripts its repair stage's new route reads -23.8 ps
    extracted (hold +12.9 ps at FF) and its flavor ECO +12.4 ps at SS on
    the same wires. Its repeater stage was routing the whole top again
    when this commit was made; the stages after it and sign-off are
    open.

  The base top's later stages and sign-off at every level and mode, and
  the ECO revision made again on it, are open (pending row
  `retire_layout`).
- The partition `psrt_part` is signed off: run P16 ends with SIGNOFF PASS
  (29 checks, `runs/signoff_p16.txt`). Both revisions use it unchanged.
  Run P17, `make handoff-part` from an empty build folder on a new
  machine, repeats its figures and ends with SIGNOFF PASS (28 checks,
  with the bench of f6bfaf9, `runs/signoff_p17.txt`).
- The base top is run T23: T22's layer stage database through the new
  chain stage (`flow/psrt_top/chain.tcl`), which rebuilds the window
  loop's buffer chains for the upper layers that the layer stage gave
  their nets (58 chains, 156 buffers out, 57 `BUFx12f` in), then the
  final and grid stages, with P16's views (`runs/top_chain_t23.rst`).
  Setup against the views goes from -3.3 ps (T22) to +13.1 ps at SS, and
  flat timing from -8.9 to +1.3 ps at func SS, with every partition
  crossing met. Its sign-off (`runs/signoff_t23.txt`) passes every check
  it ran but mutants: slack (in a second run, once T22's pending row was
  taken out; setup +13.1 ps SS, +179.7 ps TT, +244.3 ps FF; hold +36.6,
  +21.6 and +11.0 ps, shift +6.6 ps at FF), IR drop, levels and the rest,
  and its release run (`runs/signoff_t23r.txt`) passes 28 checks, slack
  and DRC on 220 windows among them, and fails only on mutants and on
  levels, which reads the partition's release run. The mutant score stays
  25 of 30 against the bar of 26. The latency bound of 9 cycles is missed behind 36 or more empty
  batches.
- The ECO revision is run E5 (`runs/top_eco_e2.rst`, section 9): the
  ECO chain of `flow/psrt_top_eco` from T23's final database. It moves
  the 100 replay pins to the east quarter of the south edge in the
  committed order, puts a repeater on each long replay net above its pin,
  repairs the `rp_ready` cone on extracted wires and routes only the
  changed nets (0 markers). Its sign-off (`runs/signoff_e5.txt`, every
  check but drc) passes 27 checks, frozen and levels among them, and its
  release run (`runs/signoff_e5r.txt`) passes DRC on 220 windows. It
  misses setup by 2.3 ps at SS on 4 endpoints, all from `rp_ready` into
  the skid registers, where the flow's own timing reads +0.1 ps: sign-off
  counts the 812 ps input budget from a register whose clock arrives
  2.5 ps later. Every output meets its 812 ps budget by at least 39.2 ps
  at SS, `rp_ready` meets its budget by 98.8 ps at TT and 149.8 ps at FF,
  the core-link inputs meet 560 ps by 298.1 ps at SS (flow's timing), and
  hold is met by 6.8 ps. The own ECO checks pass: 129 clock cells
  unchanged in master, place and orientation; top 162 cells added and
  152 moved (limit 980), partition none; replay pins and route as
  planned; partition views unchanged. E4 (on T22, `runs/signoff_e4.txt`)
  met `rp_ready` by 10.9 ps in the flow's timing and was open on T22's
  window loop miss.

`signoff run --release` was run on the partition, on the base top (T23)
and on the ECO revision (E5). All three end with SIGNOFF FAIL on their
open items (section Release 1.0); DRC passes on both tops.
Every open item stands in `signoff/pending` with its figure.

## Targets and results

The table compares each target of the block implementation specification
with the measured figure of each revision. All timing rests on the
register files' typical-only model, so every timing figure is an
estimate. Runs are listed in `runs/runs.rst`.

| Target | Limit | Base: measured | Base: run, commit | ECO revision: measured | State |
|---|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff` bench, T15 with P16, 7908951 | 3.99 (RTL unchanged) | met |
| Latency, current record | at most 9 cycles | 8 in the sign-off bench; 10 behind 36 empty batches and 64 behind 255 (`make check-skip-latency`) | `signoff` bench and `test=skip_latency`, 7908951 | unchanged RTL | open |
| Testbench runs | every run passes | 12 of 12 at the top, 3 of 3 in the partition bench; the run of `test=retire` goes on with `test=retire_flow`, which checks four IDs a cycle and the latency under RETIRE traffic (4.00 IDs a cycle, 6 cycles; the RTL before f6bfaf9 fails it with 0.00 IDs a cycle and 95 cycles); every run checks that no beat inside a batch leaves a lane empty while the batch's next record has waited 9 cycles | `signoff` bench, f6bfaf9 (`make ci-function`) and 35a60e2 (top, 16 of 16 items); `make check-windows`, 12 of 12 with the window checks bound, e81d56c | 16 of 16 bench items (E5, earlier RTL) | met |
| RTL coverage | 90% lines and branches | top 100% and 100%, partition 100% and 100% | `signoff` coverage, 7908951, ab4626b | n/a | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition 26 of 30 with its own bench (24 of 30 at release), 19 of 20 control; top 26 of 30 (one proved equivalent), 19 of 20 control | `signoff` mutants, f6bfaf9 (`make ci-function`); top again at 35a60e2 with the same survivors | same RTL and testbench as the base | met (partition at release open) |
| Equivalence, RTL match | proved, matched | both levels pass | `signoff` equiv and rtl, P16, T23 | pass (`signoff` equiv, rtl, E5) | met |
| Partition timing | no negative slack | setup SS +6.7 ps, TT +78.7, FF +118.5; hold SS +51.9, TT +33.6, FF +20.4 ps; shift setup +5.27 ns | `signoff` slack, P16, ab4626b | same partition | met |
| Partition slew | at most 320 ps | worst 285.6 ps (P15: 334.2 ps on 5 pins) | `signoff` electrical, P16, ab4626b | same partition | met |
| Top timing, partition views | no negative slack | func SS +13.1 ps (`u_part5/win_head_tag[1]` into `u_part4/pop_count[0]`; T22: -3.3 ps), TT +179.7, FF +244.3; hold SS +36.6, TT +21.6, FF +11.0 ps; shift hold FF +6.6 ps | `signoff` slack, T23 | func SS -2.3 ps on 4 endpoints, `rp_ready` into the skid registers (flow's timing +0.1 ps); TT +98.8, FF +149.8; hold FF +11.0 ps, shift hold FF +6.8 ps (E5) | open |
| Replay link budgets | base 625 ps in and out; ECO 812 ps | met in the base | `signoff` slack, T23 | 812 ps: outputs at least +39.2 ps at SS (sign-off); `rp_ready` -2.3 ps at SS (sign-off; +0.1 ps in the flow's timing), +98.8 ps at TT (sign-off) (E5) | open |
| Core-link inputs | base 500 ps; ECO 560 ps | met in the base | `signoff` slack, T23 | 560 ps: met (+298.1 ps at SS in the flow's timing, E5) | met |
| Flat timing across the hierarchy | no negative slack | func SS +1.3 ps (every partition crossing met, worst `u_part5` into `u_part4`; T22: -8.9 ps); func FF, shift SS and shift FF pass (hold +10.9, +36.6, +5.8 ps) | `scripts/check_flat.tcl`, T23 with P16 | func SS +0.1 ps (`rp_ready` into the skid registers, with the flow's SDC), every partition crossing met; shift SS, func FF and shift FF pass (hold +36.6, +10.9, +5.8 ps) (E5, `make check-flat-eco`) | met |
| Clock insertion | at most 595 ps | 478.2 ps flat (func SS) | `scripts/check_flat.tcl`, T23 with P16 | clock tree frozen | met |
| Clock skew | at most 100 ps | 66.5 ps flat (func SS); partition alone 16.0 ps | `scripts/check_flat.tcl`, T23; `signoff` clocks, P16 | clock tree frozen | met |
| SLVT share | at most 35% | 33.6% of 376,201 cells (partition 34.6%) | `scripts/check_slvt.tcl`, T23 with P16 | 33.7% of 376,363 cells (E5) | met |
| Static IR drop | 1.5% a level (3% in all) | partition 0.388%; top by sign-off 1.365% with the strap band (3.67% without it); own check 1.457% on VSS | `signoff` ir, P16 and T23; `make check-ir`, T23 | 1.365% with the same band (E5) | met |
| DRC, LVS, routing | clean | partition clean; base top DRC (220 windows, release run), LVS and routing clean | `signoff` drc, lvs, routing, P16 and T23 | DRC (220 windows, release run), LVS and routing clean (E5) | met |
| Scan chains | 18 chains shift | 18 of 18 (26,805 scan flops) | `scripts/check_scan.sh`, T23 with P16 | 18 of 18 (E5) | met |
| Four-state reset | no unknown control output | pass | `make xcheck` | RTL unchanged | met |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | T12 floorplan | unchanged | met |
| Die area (outline at freeze) | partition 9,600 um2, top 104,300 um2 | 9,592 um2 and 104,263 um2 | `signoff` goals, P16 and T23 | unchanged | met |
| ECO limits | 3% of top cells, 1% of partition cells added or moved; clock cells frozen | n/a | n/a | top 162 added, 152 moved, 259 resized in place (limit 980); partition 0 (limit 429); 129 clock cells unchanged in master, place and orientation (E5) | met |
| Power | none set | partition 43.1 mW (register files 33.7 mW by their Liberty), top 353.5 mW | `signoff` power, P16 and T23 | 353.6 mW (E5) | measured |

## What is closed and what is open

Closed: the interface definition, the plan and its two review tables, the
full-size RTL of both levels (frozen at 4d39593, the top changed at
f6bfaf9 by the RETIRE repair), the self-checking
testbench and its reference model, the two Murphi models, the constraints
of both levels in both modes, the flow scripts of both levels from
synthesis to GDS and hand-off views, the partition's sign-off (P16), the
base top's setup and hold against the partition views and flat timing
across the hierarchy in both modes at SS and FF (T23, with the chain
stage `flow/psrt_top/chain.tcl`), its routing, LVS, IR drop, gate-level
simulation, RTL match, equivalence, slew, clock checks and DRC (T23,
DRC in its release run), the ECO revision's pins,
clock tree, cell counts, output and core-link budgets, DRC, routing, LVS
and own ECO checks (E5), and the hand-off folders of both revisions
(`build/handoff/base` from T23, `build/handoff/eco` from E5).

Open, each with its figure in `signoff/pending`:

- **Layout of the repaired RTL** (pending row `retire_layout`). T28,
  routed with the scaled wire capacitance of b32b5e2, reads -34.8 ps
  extracted after its detailed route and +12.4 ps after its repair and
  flavor ECO stages; T27, repaired, reads -54.3 ps
  (`runs/top_route_t25.rst`, sections 6 to 11). The base top must be finished with
  `make`, against the partition's views, and signed off at every level
  and mode, and the ECO revision made again on it. The partition's RTL is
  unchanged. The top's mutant score on the present RTL is 26 of 30; its
  survivors 0, 9, 21 and 22 and control 99 are those of the earlier draw,
  whose reasons `runs/signoff_e5.txt` gives.
- **Partition mutants at a release, 24 of 30.** A release run counts only
  the design's own bench, the top testbench, in which six survive: 22
  and 25 need pops that the top never sends, and the partition's own
  bench catches them in the normal run (26 of 30); 5, 14, 17 and 19
  survive both benches. None of these four changes an output of
  `psrt_part` under legal inputs (`runs/part_mutants_survivors.rst`):
  5 inverts a write mask bit of a tag field that is never read back, and
  14, 17 and 19 need a `pop_count` of 5 to 7, which the interface
  definition, section 8, rules out. No test can catch them, and the
  sign-off proof, which leaves `pop_count` free, does not replace them.
  So the partition's release run fails, and with it the `levels` check of
  both tops' release runs.
- **Views without OCV on their check arcs.** The top against the views
  reads the window loop 11.8 ps better than flat timing (T23: +13.1
  against +1.3 ps), so flat timing, which passes with 1.3 ps to spare, is
  the judge of the loop (`make check-flat`).
- **Latency behind empty batches.** A record that is current on arrival
  by the interface definition, section 5.4, waits floor(E/4) + 1 cycles
  behind E empty batches while a live core has not yet sent the bin, 64
  cycles behind 255 (plan section 5.1). `make check-skip-latency` fails on
  it. A faster skip, which passes whole rows of the owner table in one
  cycle and gives 6 cycles in every case of the run, was built on the RTL
  before f6bfaf9 as commit fbe83b2, on a branch that this repository no
  longer holds. It passed the bench at 30 seeds, coverage, xcheck and the
  Murphi models, but added 5,347 cells (31,422 against the limit of
  32,000) and, in synthesis without wires, 60 ps to the path from the
  slot arbiter into `pop_count`. No top was built with it.
- **Two router markers of P15/P16** in queue 0 (an M3 spacing to VSS and
  a V4 cut spacing). Sign-off counts no router violation and its DRC
  finds none; moving the cells apart needs a new partition route.
- **Reproducibility.** The top's route comes from T13, whose stages ran on
  4 to 8 threads while `TOP_THREADS` is 4, so a rebuild of the top from
  synthesis with `make` need not repeat it. The window loop repair is
  pinned at 10 threads, the layer and chain stages at 6 and, from
  35a60e2, the first detailed route at 8 (from 7449cbc the repair
  stage's route too). T25 and T26 are `make` runs
  from an empty build folder to global route against P17's views, and
  T27 is `make` from T26's placement with the scripts of 35a60e2, whose
  earlier stages are those of T26. The layer stage of T22 and
  the chain stage of T23 ran outside `make` on inputs equal by content to
  the chain's (the stage before's database and an extraction with the same
  MD5 as the one that `make` writes), and their databases were taken into
  the chain's build folder.
- **Wall time of `make signoff`.** It was not measured from a clean
  checkout. From the stage times of P15, T12 to T15, T20 and T23 it is about
  12 h on this machine: the partition to its views about 3 h (2 h
  15 min of it in detailed route), the top after them about 6 h 30 min
  (detailed route 1 h 30 min, repair with its new route 1 h 30 min, the
  window loop repair with its new route 1 h, the layer stage 25 min, the
  chain stage and its extraction 25 min), the
  top's DRC about 1 h 20 min on 7 jobs, and the ECO revision about 1 h
  30 min. That is over the 5 hours that a release run should take.
- **ECO revision setup, -2.3 ps** (run E5, `runs/top_eco_e2.rst`,
  section 9). Four paths from `rp_ready` into the skid registers of
  `u_replay_out` miss at SS in sign-off (TNS -7.6 ps), where the flow's
  own timing reads +0.1 ps: the flow's SDC counts the 812 ps input budget
  from a register whose clock arrives at 449.4 ps, sign-off from one at
  451.9 ps. The confined repair of the `rp_ready` cone estimated -11.0 ps
  on placement wires (E4: +0.4 ps), and it was not run again with a
  margin for that difference. Flat timing of E5 (`make
  check-flat-eco`), which reads the top's SDC as the flow resolved it,
  passes all four runs: func SS +0.1 ps on the same `rp_ready` path, every
  partition crossing met (worst +1.3 ps), hold +36.6, +10.9, +36.6 and
  +5.8 ps.
  `signoff run -v` does not say which `[[timing.port]]` entry binds a
  port, so that every `rp_` and `core` port is held to the ECO figure
  rests on the configuration's entries and the ECO SDC
  (`constraints/psrt_top_eco_func.sdc`), whose budgets the flow's timing
  uses.

## Release 1.0

Release 1.0 is the commit that the line at the end of this section
names. It holds both revisions' sources, scripts, constraints and sign-off
configurations, and `make handoff` writes their views into
`build/handoff/base` and `build/handoff/eco`: GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF at each corner (one set of extraction rules serves
all three) and SDC of modes `func` and `shift`, for `psrt_top` and
`psrt_part`. At the release both folders were written from T18 and E1
with P16. On main they are written from T23 and E5 with P16. The top's
SPEF in them is extracted before the strap band is added, and the band
adds only supply metal.

`signoff run --release` on the partition ends with SIGNOFF FAIL: at a
release only the design's own bench counts for mutants, which then reads
24 of 30 (two proved equivalent) against the bar of 26, while the
partition's own bench brings it to 26 in the normal run. On the base top
(T23, `runs/signoff_t23r.txt`) it ends with SIGNOFF FAIL after 28
passed checks, slack and DRC (220 windows) among them: at a release the
open mutant item fails, and levels fails because it reads the partition's
release run. T22's and T20's release runs had also failed on setup
(`runs/signoff_t22r.txt`, `runs/signoff_t20r.txt`). On the ECO revision
(E5, `runs/signoff_e5r.txt`) it ends with SIGNOFF FAIL after 28 passed
checks, DRC (220 windows) and record among them, on its own setup miss at
`rp_ready` (-2.3 ps), mutants and levels. E4's release run on T22 had
failed on T22's setup miss, mutants and levels (`runs/signoff_e4r.txt`).

The table gives the verdict of the last sign-off run of each revision and
level on main.

| Revision | Level | Verdict of the last full run | Run |
|---|---|---|---|
| Base | `psrt_part` | SIGNOFF PASS | P16, `runs/signoff_p16.txt` |
| Base | `psrt_top` | not signed off: mutants (25 of 30) open; every other check passes, DRC in the release run | T23, `runs/signoff_t23.txt`, `runs/signoff_t23r.txt` |
| ECO | `psrt_part` | SIGNOFF PASS (the partition is unchanged) | P16 |
| ECO | `psrt_top` | not signed off: setup (-2.3 ps on `rp_ready`) and mutants (25 of 30) open; DRC passed in the release run | E5, `runs/signoff_e5.txt`, `runs/signoff_e5r.txt` |

Release 1.0: commit 5d52dd8 on main (2026-12-27). A CI dry run (`.ci/run`) on a fresh clone of c792893, which adds only this line's first form to the release, passed all 7 steps in about 19 min with an empty HOME.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Rumur
(Debian package `rumur`, for `make model` only).

| Command | Result |
|---|---|
| `.ci/run` | The test command: sign-off of function with mutants at both levels, partition flow to global placement, floorplan check, early sign-off of both levels |
| `make signoff` | Both levels of both revisions from synthesis to GDS, the `signoff` command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both levels, one folder per revision |
| `make model` | Both Murphi models (about 3.5 minutes) |
| `make place-part cts-part groute-part route-part eco-part final-part gds-part` | Partition flow, one database a stage in `build/psrt_part/` |
| `make synth-top place-top cts-top groute-top droute-top repair-top eco-top fix-top lift-top final-top grid-top gds-top` | Top flow with the partition views |
| `make fix-top` | Window loop repair of the routed top (repeaters, repair, full new route), part of the chain to `final-top` |
| `make lift-top` | Layer stage: near-critical top nets on M2 and M3 routed again on M4 to M7, no cell changed, part of the chain to `final-top` |
| `make eco-top-rev signoff-eco check-eco` | ECO revision of the top from the base's final database (`flow/psrt_top_eco`), its sign-off and its own checks (clock cells, cell counts, replay pins, partition pins and views) |
| `make check-own` | Proofs of the slot's RETIRE form (`make check-formal`, also in CI), scan shift simulation, flat timing, SLVT share, top IR drop with the partitions' feed points, four-state reset simulation, window checks, the skip latency run |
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
