..
   ==========================================================================
   top_route_t25.rst : top of the repaired RTL built by make, to global route
   ==========================================================================

=====================================================
Run T25: Top of the Repaired RTL to Global Route
=====================================================

1. Run
======

T25 is ``make groute-top`` from an empty top build folder with the RTL of
f6bfaf9 (the RETIRE repair) and the views of the rebuilt partition P17,
with the scripts of af747b4 and ``TOP_THREADS`` at 4. Synthesis,
floorplan, pins, grid, scan, placement, clock tree and global route took
41 minutes. The detailed route was started after it and had not ended
when this record was written.

2. Results
==========

The table gives the stage reports of T25. Setup is at SS in mode func.

=================================== ====================================
Figure                              T25
=================================== ====================================
Cells at synthesis                  29,786
Placement, setup before repair      -139.0 ps (``u_part3/pop_count[0]``)
Placement, setup after repair       +2.7 ps
Placement, window loop, worst       +3.4 ps (into ``u_part4``)
Clock tree, setup                   -26.6 ps (``u_part5`` into ``u_part3``)
Clock tree, hold SS and FF          +27.2 ps and +10.0 ps
Clock tree, register skew SS        49.2 ps
Global route, overflow              0 (M2 28.6% used)
Global route, setup before repair   -56.9 ps (``gen_slot[1].u_slot.cursor[9]``)
Global route, setup after repair    -33.6 ps, TNS -677.6 ps, 66 endpoints
Global route, hold SS and FF        +30.4 ps and +10.0 ps
Design area after global route      81,738 um2
=================================== ====================================

The worst endpoints after the global route's repair are the slot paths
that the RETIRE repair lengthened, not the window loop:

.. code-block:: text

   u_part0 -> u_slot_arbiter.select_b[2]            -33.6 ps   (follow_owner_d)
   u_part0 -> u_slot_arbiter.select_b[7]            -28.0 ps
   u_part7 -> gen_slot[0].u_slot.follow_tag[9]      -27.4 ps
   u_part0 -> u_slot_arbiter.select_b[6]            -25.4 ps
   u_part6 -> gen_slot[1].u_slot.cursor[9]          -23.6 ps
   u_part0 -> gen_slot[0].u_slot.follow_owner[2]    -21.9 ps

Each runs from a partition's window outputs through the skip search into
the following batch's tag or owner or the cursor. The RETIRE repair put one
more select after the search on each: whether the picked candidate is
older than the new oldest tag, which arrives with the search result. T12,
the last top built from synthesis on the RTL before the repair (scripts of
f1e19cf), read +0.1 ps at global route.

3. Trial on the Slot Paths
==========================

A trial moved the RETIRE's choice ahead of the search: each candidate of
the skip (the head or next run of each core, each cursor step) carries the
value that it would have after the RETIRE, so the search only selects.
The form was proved equivalent to that of f6bfaf9 (Yosys ``equiv_make``,
``equiv_simple``, ``equiv_induct``: 1,186 cells, 0 unproven) and passed
the twelve bench runs at seed 1. Built the same way as T25, it gave the
figures below. It is commit 3df9bbc, which was not merged and is not
on main. Its global route was stopped after the clock tree stage.

=================================== ============== ==============
Figure                              T25            Trial
=================================== ============== ==============
Cells at synthesis                  29,786         31,816
Placement, setup after repair       +2.7 ps        +0.5 ps
Clock tree, setup                   -26.6 ps       -50.9 ps
Worst endpoint at the clock tree    ``u_part5`` to ``gen_slot[1].``
                                    ``u_part3``    ``follow_tag[8]``
=================================== ============== ==============

The copies of each candidate load the search's outputs and add 2,030
cells, close to the limit of 32,000, so the trial makes the slot paths
longer, not shorter.

4. Trials T26 and T27 on the Slot Paths
=======================================

T26 takes the RETIRE's select off the ends of the worst paths instead:

- A following batch that a RETIRE drops keeps the tag and owner that the
  search picked. Only its valid bit changes, and nothing reads the tag or
  owner of a following batch that is not valid.
- The jump's cursor is moved up to the RETIRE's tag on each core before
  the earliest core is selected, so that the cursor's last select no
  longer waits for the compare of the picked candidate.

The form was committed as eb0b3f5 with ``make check-formal`` (``tests/formal/run.sh``), which proves two things with
Yosys ``sat`` in 15 s:

- ``slot_step``: both forms of the slot, with their registers cut into
  ports, take the same state wherever it is defined (a following batch's,
  a registered next batch's and a pending enable's fields only while
  valid). Every output and every next state then agrees, the owner of the
  following batch wherever it is valid, and a reset leaves nothing valid.
  The relation is therefore kept from reset on.
- ``follow_pair``: the top, cut at its registers, partitions and reset
  synchronizer, is taken twice with every input shared but ``select_b``
  and ``select_b_slot``. While the splice slot has no valid following
  batch, every next state, partition input and output agrees, apart from
  the ID lanes of the splice beat outside ``beat_keep``, which the
  interface definition leaves undefined. That those lanes only move
  through the skid and output registers was read in
  ``psrt_replay_out.sv``, not proved.

The check failed, as it must, on three wrong inputs: a slot that takes
the search's owner for a valid following batch (``slot_step``), a jump
cursor moved up without a RETIRE (``slot_step``) and a splice that
finishes a core on ``select_b`` without a following batch
(``follow_pair``). The twelve bench runs passed at seeds 1 to 3 (36
runs). No sign-off function run was made on the branch.

T26 was built like T25 with ``make groute-top`` against P17's views,
with the scripts of eb0b3f5. T27 is T26's placement taken through the
clock tree and global route again with the scripts of 35a60e2, whose
clock tree stage puts delay buffers ahead of the register tree (plan,
section 8):

=================================== ============== ============== ==============
Figure                              T25            T26            T27
=================================== ============== ============== ==============
Cells at synthesis                  29,786         30,604         30,604
Placement, setup after repair       +2.7 ps        +0.5 ps        (T26's)
Clock tree, delay buffers added     none           none           1
Clock tree, setup                   -26.6 ps       -58.5 ps       -45.7 ps
Clock tree, register skew SS        49.2 ps        73.3 ps        73.2 ps
Global route, overflow              0              0              0
Global route, setup after repair    -33.6 ps       -42.0 ps       -24.5 ps
Global route, TNS                   -677.6 ps      -2,590.6 ps    -323.7 ps
Global route, failing endpoints     66             151            42
Global route, hold SS and FF        +30.4, +10.0   +32.7, +10.0   +33.1, +10.1
=================================== ============== ============== ==============

No worst path of T26 ends in a RETIRE select any more, but the slot's
registers lost about 40 ps of clock. Its worst endpoints include the
token and ``select_a`` registers, whose logic the change does not touch:
the path into ``gen_slot[1].u_slot.token[2]`` arrives at 1,572.9 ps in
T26 and 1,577.0 ps in T25, but the register's clock arrives at 330.4 ps
in T26 against 373.1 ps in T25 (six delay buffers ahead of the register
tree instead of seven, and a different leaf). The tree builder sets that
chain from an estimate, and on T26's netlist the mean register arrival at
SS came out at 438.7 ps against 462.9 ps at the mean partition flop.

The paths out of the slot arbiter's select registers into the partitions'
``pop_count`` had at least 92.0 ps of setup slack in T26, so the clock
stage of 35a60e2 adds delay buffers (``BUFx16f``, about 17.7 ps each)
ahead of the register tree until the two means are within half a buffer.
On T26's placement it added one. T27's worst endpoints are again the
slot's, spread over token, following batch, cursor and the arbiter's
selects, none worse than -16.8 ps but one:

.. code-block:: text

   u_part1 -> gen_slot[1].u_slot.follow_tag[6]      -24.5 ps
   u_part0 -> gen_slot[1].u_slot.token[8]           -16.8 ps
   u_part1 -> gen_slot[1].u_slot.token[5]           -14.3 ps
   u_part0 -> gen_slot[1].u_slot.follow_tag[3]      -14.3 ps
   u_part4 -> u_slot_arbiter.select_b[5]            -13.8 ps

No window loop endpoint fails in T27.

5. Detailed Routes
==================

T25's detailed route (4 threads) was stopped in its 11th iteration after
4 h 51 min, still at 1,766 markers. T27's (``TOP_DROUTE_THREADS`` at 8)
converged far faster on the same floorplan: the markers after each
iteration read as follows.

=========== ========= =========
Iteration   T25       T27
=========== ========= =========
0           30,518    26,633
2           17,137    9,609
4           5,262     974
6           3,403     491
8           2,616     329
9           2,229     253
10          1,766     stopped
=========== ========= =========

T27's first route was stopped in its 10th iteration by mistake, together
with T25's, after 1 h 31 min. It was started again from T27's global
route database by ``make droute-top`` (scripts of 124a8e9), repeated the
same markers through iteration 9 and ended with none after 44 iterations
in 2 h 28 min on 8 threads (102 markers after iteration 10, 8 after 16,
1 from 21 to 42).

6. Routed Timing of T27
=======================

Extracted (``make`` stage ``9_droute.spef``), T27 reads far worse than its
global route. The slowest paths are now inside the top, from the skip's
cursor into the slot arbiter's selects and the slot registers, not from
the partitions.

=================================== ============== ==============
Figure, SS                          Global route   Routed, extracted
=================================== ============== ==============
Setup, worst                        -24.5 ps       -100.2 ps
Setup, TNS                          -323.7 ps      -13,235.5 ps
Partition to register, worst        -24.5 ps       -63.7 ps
Hold, SS and FF                     +33.1, +10.1   +31.6, +7.0 ps
=================================== ============== ==============

.. code-block:: text

   gen_slot[0].u_slot.cursor[3] -> u_slot_arbiter.select_a[6]      -100.2 ps
   gen_slot[0].u_slot.cursor[3] -> u_slot_arbiter.select_b[5]       -97.4 ps
   gen_slot[0].u_slot.cursor[3] -> gen_slot[0].u_slot.follow_tag[9] -81.2 ps
   gen_slot[1].u_slot.cursor[2] -> gen_slot[1].u_slot.token[8]      -74.7 ps

The cursor leaves its register through four buffers into two nets of 41
and 33 loads (47.1 and 33.5 fF, 80 ps of slew), the owner table reads at
the cursor's steps. At placement the owner table (1,536 cells) sits
about 120 um west of the slots (mean x 137 um against 258 um), so the
cursor crosses that distance and the picked owners cross it back.

The estimates that placement, the clock tree and the global route repair
against are low. On the 255 nets of the 40 worst paths, the same
netlist's wires give the following capacitance.

=================================== ==============
Source                              Wire capacitance, sum
=================================== ==============
Extraction of the detailed route    651.3 fF
Global route estimate               525.2 fF (extraction 1.24 times as much)
Placement estimate                  461.1 fF (1.41 times)
=================================== ==============

With the placement estimate in place of the extraction, the routed
database reads -58.1 ps. Resistance was not compared.

7. Register Tree Skew in the Repair Stage
=========================================

The paths from the partitions into the top's registers start about 410 ps
into the cycle, behind the partition's own tree and output logic, while the
paths that the registers launch into the partitions kept at least 154 ps
at T27's global route and the partition-to-register paths 124.6 ps of hold
at FF. From 1a993db the repair stage puts a delay buffer ahead of the
register tree for each 17.7 ps that the worst partition-to-register path
misses by, at most three. The port budgets, which sign-off and the SDC
count from the registers' mean clock arrival, move with them. Tried on
T27's global route, two buffers took the partition-to-slot paths from
-24.5 ps to better than -0.3 ps and partition-to-register hold at FF to
100.4 ps, and the replay outputs kept 89.2 ps. On the extracted route the
stage added three (worst entry -63.7 ps), moving the registers from
415.9 to 489.1 ps (clock tree stage) to 453.8 to 521.1 ps at SS, with a
block skew of 75.7 ps. The reg-to-reg cursor paths gain nothing from it.

8. Trial T28: Estimates Scaled to the Extraction
================================================

T28 places T27's netlist again (``5_scan.odb`` of T26) with the scripts of
1a993db and one change: a file ``rc.tcl``, read by the top's loaders in
place of the kit's ``setRC.tcl``, applies the kit's layer values with each
signal layer's capacitance times 1.24 and the placement estimate's wire
capacitance times 1.41 (section 6), resistance unchanged. b32b5e2 lands
the change on main; the flow files of T28 are those of b32b5e2. ``make
groute-top`` took 53 minutes on 4 threads.

=================================== ============== ==============
Figure, SS                          T27            T28
=================================== ============== ==============
Placement, setup after repair       +0.5 ps        -9.5 ps
Clock tree, setup                   -45.7 ps       -40.1 ps
Clock tree, delay buffers ahead of  1              0
the register tree
Global route, setup after repair    -24.5 ps       -35.8 ps
Global route, TNS                   -323.7 ps      -1,088.0 ps
Global route, hold FF               +10.1 ps       +10.1 ps
Global route, overflow              0              0
Design area after global route      81,722 um2     82,144 um2
Extracted after detailed route      -100.2 ps      -34.8 ps
=================================== ============== ==============

T28's figures are read on the scaled estimates, so they compare with
T27's extracted -100.2 ps rather than its -24.5 ps. The owner table stays
where it was (mean x 137.2 um against the slots' 258.0 um). Section 10
gives T28's detailed route.

9. Repair Stage of T27
======================

T27's repair stage (scripts of 1a993db, ``make repair-top``, 8 threads)
put three delay buffers ahead of the register tree, resized 1,121 cells,
swapped pins on 306 and added 358 hold buffers, and estimated +28.9 ps
after sizing against its 30 ps margin. Its new detailed route ended with
no marker. Extracted (``9_1_repair.spef``), it reads as follows.

=================================== ==============
Figure                              T27, repaired
=================================== ==============
Setup SS, worst                     -54.3 ps
Setup SS, TNS                       -2,813.5 ps
Hold SS, FF                         +37.6, +11.8 ps
Router markers                      0
Design area                         81,789 um2
=================================== ==============

The worst paths are again the cursor's, now of slot 1
(``gen_slot[1].u_slot.cursor[3]`` into ``follow_tag``, ``token`` and the
slot arbiter's selects). The 83 ps between the estimate and the extraction
has a cause in the stage: the repair reads the extraction without an
estimate source, and every net of a resized or new cell then lost its
extracted values and was timed with no wire at all (``EST-0027`` in
``logs/repair.log``). Making the global route estimate the source and
reading the extraction again over it would time only the changed nets on
an estimate: on T27's repaired database the global route estimate with
``rc.tcl`` reads -45.2 ps against the extraction's -54.3 ps. The change
is not on main, because T28's chain (section 10) runs with the stages as
they are; it stays a listed weakness of the repair and repeater stages. A
swap of flavor in place keeps its nets' extracted values: T28's flavor
ECO read +12.4 ps after its swaps, and the repeater stage, reading the
same extraction on the swapped database, read the same.

10. Detailed Route and Repair Stage of T28
==========================================

T28's detailed route (``droute.tcl`` of b32b5e2, 8 threads) ended with no
marker after 27 iterations in 1 h 51 min (26,405 markers after iteration
0, 67 after 10, 28 after 15, 1 from 21 to 26). Extracted, it reads
-34.8 ps at SS (TNS -781.8 ps), against -35.8 ps at its global route, and
hold +22.7 ps at SS and +1.7 ps at FF. The worst paths are the cursor's
into the slot arbiter (-34.8 ps) and the partitions' window outputs into
the slots (``u_part3/win_head_tag[7]`` into ``follow_tag[9]``, -28.4 ps).

Its repair stage (scripts of b32b5e2) put two delay buffers ahead of the
register tree, resized 254 cells, swapped pins on 135, added 462 hold
buffers and estimated +30.0 ps after sizing. Its new detailed route ended
with no marker after 31 iterations in 2 h 5 min. The chain then went on
under ``make handoff-top``:

=================================== ============== ==============
Stage of T28 (b32b5e2)              Setup SS       Hold FF
=================================== ============== ==============
Detailed route, extracted           -34.8 ps       +1.7 ps
Repair, new route extracted         -23.8 ps       +12.9 ps
Flavor ECO (34 cells), extracted    +12.4 ps       +12.9 ps
Repeater stage, estimate            +45.0 ps       +12.9 ps
=================================== ============== ==============

The repeater stage put in 5 repeaters and resized 174 cells; its figure
is its own estimate before its route, with the changed nets timed with no
wire.

The flavor ECO's figure is read from the repair's extraction on the
swapped database, whose wires the swaps do not change (the repeater
stage's first report). T28's repeater stage was routing the whole top
again when this record was written.

11. Open
========

The base top is T28, carried by ``make handoff-top`` with b32b5e2's
scripts: the repeater stage's new route and extraction, the layer and
chain stages, the final stage and sign-off at every level and mode, then
the ECO revision on it. The repair and repeater stages still time the
nets that they change with no wire (section 9). Two remedies stay
untried: a placement that keeps the owner table beside the slots, and a
register stage on the owner table's lookups, which costs a cycle of skip
latency.
