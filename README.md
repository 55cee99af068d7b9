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

*The routed partition of run P15 (frozen RTL): the four register files stand in two
columns against the side edges, queue 0 in the west and queue 1 in the
east, with the core link pins on the north edge and the window pins
centred on the south edge. The placed partition is in
`runs/psrt_part_placed.png`, the placed and routed top in
`runs/psrt_top_placed.png` and `runs/psrt_top_routed.png`.*

The design is **not signed off**. The RTL is frozen at 4d39593 (see
below). The partition of the frozen RTL, run P15, meets timing at every
corner and mode and passes 25 checks of its sign-off
(`runs/signoff_p15.txt`): setup +6.7 ps at SS, hold +20.3 ps at FF, DRC,
LVS, routing, parasitics, gate-level simulation, the RTL match, IR drop
and its mutant score (26 of 30, with its own testbench). It misses only
the slew limit, by up to 14 ps on 5 pins (was 88 pins in P12E). Its
detailed router left two markers in queue 0 that sign-off's DRC does not
find. The top of run T14 is T13's routed database with a flavor ECO,
run through sign-off against P12E's views (`runs/signoff_t14.txt`): 24 checks
pass, among them routing, DRC, LVS, gate-level simulation, the RTL
match, the slew limits, clocks and power. It misses setup by 13.0 ps on
one window loop endpoint, the mutant score (23 of 30), and sign-off's IR
drop, which hands each partition's whole current to the middle of its
pin straps (the project's own check with the partition's real feed
points reads 1.47%, limit 1.5%). Against P15's views the same top (run
T15, `runs/signoff_t15.txt`, every check but DRC) passes 24 checks and
misses setup by 12.8 ps on 2 endpoints, since the miss lies in a top
wire of 117 um; hold +6.0 ps, power 353.5 mW; its DRC, run on its own,
is clean (220 windows). Flat timing of T15 with P15 misses by 28.0 ps at SS (T14 with
P12E: 27.2 ps). Figures in this README come from commit d2fbe42 (runs P15 and
T15, their sign-off runs and own checks), c98d13a (run T14 with P12E, the mutant and
coverage runs of the frozen RTL) and 434d24e (run P12E), as each row
names.

## Targets and results

The table compares each target of the block implementation specification
with the latest measured figure. Every figure names its run and the commit
it came from. Runs are listed in `runs/runs.rst`; the sign-off reports are
excerpted in `runs/signoff_p12e.txt`, `runs/signoff_t13.txt`,
`runs/signoff_t14.txt`, `runs/signoff_p15.txt` and `runs/signoff_t15.txt`. All
timing rests on the register files' typical-only model, so all timing
figures are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Replay throughput | at least 3.95 IDs a cycle | 3.99 | `signoff` bench, T14, c98d13a | met |
| Latency, current record | at most 9 cycles | 8 | `signoff` bench, T14, c98d13a | met |
| One core's turn of 64 four-record batches (review S6) | plan, section 6.3 | 3.20 IDs a cycle with the other slot idle, 4.00 with it loaded | `signoff --only bench`, full run, 1db48ce | as planned |
| Testbench runs | 12 runs pass | top testbench 12 of 12 at both levels, partition testbench 3 of 3; seeds 1 to 30 of every top testbench run pass | `signoff` bench, T14, c98d13a; `scripts/bench_sweep.sh`, 6e65976 | met |
| Gate-level simulation | every run, every start | partition (frozen RTL): 24 of 24 from every start, synthesized and final netlist; top: 24 of 24 | `signoff` gatesim, P15, d2fbe42; T14, c98d13a | met |
| RTL coverage | 90% lines and branches | partition with both testbenches: 403 of 403 lines, 177 of 177 branches; top: 100% and 100% | `signoff` coverage, c98d13a | met |
| Mutants caught | 26 of 30, 14 of 20 control | partition: 26 of 30, 19 of 20 control; top: 23 of 30, 19 of 20 control | `signoff` mutants on the frozen RTL, testbenches of 6e65976 | partition met, top open |
| RTL to final netlist | matched | partition (frozen RTL): 146 of 146 outputs, 3,080 of 3,080 registers, 584 of 584 macro inputs; top: 6 of 6 | `signoff` rtl, P15, d2fbe42; T14, c98d13a | met |
| Partition cells | estimate 22,000, ceiling 44,000 | 38,074 synthesized, 42,939 placed (33,467 logic, buffers and ties aside) | `signoff` size, P15, d2fbe42 | within ceiling |
| Partition timing, extracted | no negative slack | setup SS +6.7 ps, TT +78.7, FF +118.5; hold SS +51.9, TT +33.6, FF +20.3 ps; shift setup +5.27 ns (P12E: SS -5.6 ps on 4 window outputs) | `signoff` slack, P15, d2fbe42 | met |
| Partition slew | at most 320 ps | 334.2 ps on 5 pins (SS), into queue 1's register file column (P12E: 349.9 ps on 88) | `signoff` electrical, P15, d2fbe42 | open |
| Partition utilization | 54% at start | 54.1% at start, 67.3% final; die 99.8 x 96.1 um | P15 floorplan stage; `signoff` placement, P15 | met |
| Top timing, extracted, partition views | no negative slack | func SS -13.0 ps on 1 of 4,955 endpoints (`u_part0/win_head_tag[12]` into `u_part4/pop_count[0]`), slot arbiter +15.2 ps after 96 flavor swaps (T13: -27.2 ps); hold +6.0 ps worst (FF). With P15's views (T15): -12.8 ps on 2 endpoints (TNS -12.9 ps), u_part4's own window loop (`win_next_end[1]`) through the same top wire | `signoff` slack, T14 with P12E, c98d13a; T15 with P15, d2fbe42 | open |
| Flat window loop, SS | within 5% (-62 ps) | T15 with P15: all paths -28.0 ps (TNS -0.69 ns), window loop of `u_part4` -17.8 ps, `u_part4` into `u_part7` -21.4 ps, `u_part5` into `u_part4` -13.5 ps, 7 failing groups; shift SS and func FF pass (hold +16.6, +4.5 ps); shift FF misses hold by 0.6 ps on port `dst_data[0]`, whose input delay refers to a register inside `u_part5` in the flat netlist; T14 with P12E: -27.2 ps, shift FF +1.2 ps | `scripts/check_flat.tcl`, T15 with P15, d2fbe42; T14 with P12E, c98d13a | open |
| Channels between partitions | at most 12 um | 8.0 um (die 431.9 x 241.4 um) | runs T12, T13 | met |
| SLVT share | at most 35% | 33.6% of the block's 376,289 cells (126,523; partition 34.6%, top 23.3%) | `scripts/check_slvt.tcl`, T15 and P15, d2fbe42 | met |
| Clock insertion | at most 595 ps | 557.3 ps flat (shift, SS), 483.8 ps (func, SS), 303.9 ps (func, FF), T15 with P15 | `scripts/check_flat.tcl`, T15, d2fbe42 | met |
| Clock skew | at most 100 ps | 71.2 ps flat (SS), 53.4 ps (FF), T15 with P15; partition alone 16.0 ps (P15) | `scripts/check_flat.tcl`, T15, d2fbe42; `signoff` clocks, P15, d2fbe42 | met |
| Scan chains | 18 chains shift | 18 of 18 (26,805 scan flops) on the routed netlists | `scripts/check_scan.sh`, T15 with P15, d2fbe42 | met |
| Detailed routing | no violation | partition P15: the router's count 2 after 30 passes and a reroute of the marked nets (2 h 13 min on 14 threads), 0 router violations and a clean DRC at sign-off; top: 0 after 14 iterations and after the repair's new route (T13), none at sign-off of T14 | runs P15, T13; `signoff` routing and drc, P15, d2fbe42, and T14, c98d13a | met at sign-off; two router markers in P15 open |
| Static IR drop | 1.5% a rail at each level (3% in all) | partition 0.388% (2.7 mV, P15); top by sign-off VDD 3.61%, VSS 3.65% at the partition instances (T15 with P15: 3.62%, 3.67%); top with the partitions' real feed points VDD 1.451%, VSS 1.471% (T14 and T15 alike) | `signoff` ir, P15, d2fbe42, and T14, c98d13a; `scripts/check_top_ir.tcl`, T14, c98d13a, and T15, d2fbe42 | open (tool) |
| DRC, LVS | clean | partition (P15) and top (T15 with P15, and T14): DRC and LVS clean, no routing marker at sign-off | `signoff` drc, lvs, routing, P15 and T15, d2fbe42 (the top's drc in a run of its own); T14, c98d13a | met |
| Power | none set | partition 43.1 mW (register files 33.7 mW by their Liberty); top 353.5 mW (T15 with P15) | `signoff` power, P15 and T15, d2fbe42 | measured |

A CI dry run on a fresh clone of 431f056, with an empty HOME, passed all
7 steps in about 24 min, beside the top's DRC and flat timing runs. The
later commits change documents only.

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
slew limits, the flavor ECO stage of the routed top, the partition's own
testbench and its mutant score, full `signoff` runs of both levels, and
the partition's timing at every corner and mode (P15).

Open, each with its figure in `signoff/pending`:

- Partition slew (P15): 5 pins on nets into queue 1's register file
  column reach 334.2 ps at SS (limit 320 ps). A sizing ECO of their
  drivers on the routed database is next.
- Two markers of P15's detailed router (an M3 spacing to VSS and a V4
  cut spacing, within 2 um of each other among port and hold buffers in
  queue 0's run list, `runs/part_route_p15.rst`). Routing the two nets
  again from their guides left them; sign-off's router count and DRC do
  not find them. Moving the cells apart is the next step.
- Top setup, -13.0 ps on one window loop endpoint (T14 with P12E's
  views), and -12.8 ps in the flow's timing of T15 against P15's views.
  The flavor ECO stage after the repair's new route took the slot
  arbiter from -27.2 ps to +15.2 ps with 96 swaps and no new wire
  (`runs/top_eco_t14.rst`). The path left ends in a top gate
  (`gen_pop[4].u_pop_slice/_213_`, AO221x2 in SLVT) that drives 117 um
  of wire (32.8 fF, 150 ps of slew) to one buffer, which a swap cannot
  mend; P15's faster window outputs do not reach it, since its output
  `win_head_tag[12]` is as fast as in P12E (T15's sign-off: -12.8 ps on
  2 endpoints, `u_part4/win_next_end[1]` into `u_part4/pop_count[0]`). A stage that splits such nets
  with a repeater at their midpoint and routes only them again
  (`flow/psrt_top/fix.tcl`) is written but not yet part of `make`. Its
  trials on T15 (T16) placed the one repeater and stopped in detailed
  route with DRT-1231 on the scan enable pin of an untouched flop
  (`u_owner_table.entry_valid[2][27]`), both when all fill was placed
  again and when only the fill around the repeater was taken out. The
  stage now takes the wires off the nets of the pins that DRT-1231 names
  and routes again, but its one trial stopped with "no wire left to take
  off": either the stage's log did not yet hold the router's message
  when it was read, or that pin's net had no wire. Which of the two is
  not known.
- Flat timing in func at SS, -28.0 ps (T15 with P15; T14 with P12E
  -27.2 ps): the window loop of `u_part4` -17.8 ps, `u_part4` into
  `u_part7` -21.4 ps, `u_part5` into `u_part4` -13.5 ps, although the top
  times the window loop within 12.8 ps against the partition views. The
  views hold the reason: `write_timing_model` gives each input's setup
  and hold check as one value, taken without OCV, and the top's 5% derate
  reaches only the views' delay arcs. Into `u_part4/pop_count[0]` the
  flat path asks about 86 ps from the partition's clock pin (199 ps of
  logic to the register, 21 ps of setup, less 134 ps of clock latency),
  where the view gives 67.8 ps. A top that passes against the views
  therefore does not prove the window loop; the flat check judges it.
  Views written with the partition's derates would carry OCV into the
  checks but count it twice on the clock-to-output arcs; neither way is
  in the flow yet. In shift mode at FF the flat check misses hold by
  0.6 ps on port `dst_data[0]`: the SDC refers its input delay to the
  register nearest the mean clock arrival, which in the flat netlist is
  a flop inside `u_part5`, not a top register.
- Top IR drop by sign-off, 3.61% and 3.65%, the same with signoff 1.6d
  (3.62% and 3.67% on T15 with P15's higher power).
  Sign-off's analysis hands each partition instance's whole current to
  one node tied to the middle of each of its M5 pin straps, and reads
  2.36% even with the top's V5 to M7 made ideal. The project's own check
  (`make check-ir`, `scripts/check_top_ir.tcl`) puts each partition's
  current on the feed points of the partition's own analysis and reads
  1.451% on VDD and 1.471% on VSS (limit 1.5%), with little margin. The
  item is listed as a `tool:` row.
- Top mutant score, 23 of 30 (bar 26). Every survivor is argued to change
  no port with legal traffic, with the reasons in `signoff/pending`. None
  is proved. The partition's score is met only with its own testbench
  (`tb/part`), which drives the pops of the interface definition, section
  8.3, that the top never sends. Sign-off counts that second testbench for
  coverage and mutants, but not at a release.
- In the three cycles after a bin end, the other slot may send a partial
  beat between two consecutive batches of one core (interface definition,
  section 5.4). Throughput over the workload is not affected.
- The cause of the 8-cycle latency cases of `test=latency` (bound 9
  cycles) has not been traced.
- The ECO revision (`flow/psrt_top_eco`, record `runs/top_eco_e1.rst`).
  Its first trial on T15 placed the replay pins in the front end's order
  over the east half of partition 7, left every clock cell as it was, was
  proved equal to the synthesized netlist and routed with no marker, but
  missed setup at SS on the replay outputs (-42.6 ps, long nets in the
  channel east of `u_part7` on M3, with 26 pins over the slew limit) and
  on `rp_ready` (-34.3 ps in its 99-load enable net). A repeater on each
  long replay net at the spine's south edge, and a second repair of the
  `rp_ready` cone on the extracted wires, are next. The hand-off of both revisions is written by
  `make handoff` and has not been run in full.
- Thread counts: results of the router and placer depend on the thread
  count. The partition flow is pinned at P15's 10 threads, its detailed
  route at 14 (`Makefile`). The top's stages of T12 and T13 ran on 4 to
  8 threads (as their logs show), while `TOP_THREADS` is 4, so a rebuild
  of the top from committed files need not repeat T13's route exactly.
  T15 is T13's repaired route (built against P12E's views) taken through
  the flavor ECO against P15's views; a rebuild repairs against P15's
  views from the start.

### RTL freeze

The RTL is frozen at 4d39593. Its last two changes, both in
`rtl/part/psrt_part_export.sv`, answer report lines of the partition
runs: the window outputs missed their budget by 5.6 ps in sign-off of
P12E (`u_export.pop_select[4]` to `win_next_tag[5]`), so the window
multiplexer got its own select register copies (1d9eb33), and `win_id`
was then the worst window path at global route, -2.7 ps behind select
flops that drove 88 terms each, so it got two copies of its select
(4d39593). The top RTL has not changed since 5e92806. Any later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. Coverage runs in CI at both levels from the freeze
on.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, and Rumur (Debian package `rumur`, for
`make model` only).

| Command | Result |
|---|---|
| `.ci/run` | The test command: sign-off of function, partition flow to global placement, floorplan check, early sign-off of both levels |
| `make signoff` | Every level from synthesis to GDS, the `signoff` command on both levels, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlists and SDC of each mode, of both levels, for each revision in `build/handoff/base` and `build/handoff/eco` |
| `make eco-top-rev` | ECO revision of the top from the routed base top, in `build/psrt_top_eco/` |
| `make signoff-eco` | The `signoff` command on the ECO revision |
| `make check-eco` | Clock cells, added and moved cells, replay pins and route, partition views of the ECO revision against the base |
| `make model` | Both Murphi models (about 3.5 minutes) |
| `make place-part cts-part groute-part route-part eco-part final-part gds-part` | Partition flow, one database a stage in `build/psrt_part/`; `PART_DROUTE_ITERATIONS=N` bounds the detailed route so that it ends and writes its database |
| `make check-part` | Floorplan, pin, macro, layer and chain targets of the placed partition |
| `make synth-top place-top cts-top groute-top droute-top repair-top eco-top final-top gds-top` | Top flow with the partition views |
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
