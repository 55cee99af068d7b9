..
   ==========================================================================
   top_route_t7.rst : clock tree and global route on the placement of T4
   ==========================================================================

=======================================================
Run T7: Clock Tree and Global Route on the T4 Placement
=======================================================

1. Run
======

The clock tree and routing stages ran with 4 threads on the placed
database of run T4 (RTL of commit 5e92806 with the pop slices). The
routed partition views did not exist yet, so the partition views were
written from the partition's clock tree stage (``4_1_cts.odb``), one
session a corner, with placement parasitics and the tree estimated on M5.
They give the partition's own clock latency as follows.

=========== ===================== ===================== =============
Corner      Latency, earliest     Latency, latest       ``clk`` pin
=========== ===================== ===================== =============
SS          137.5 ps              180.3 ps              11.4 fF
TT          110.1 ps              134.9 ps              11.6 fF
FF          95.5 ps               122.6 ps              11.9 fF
=========== ===================== ===================== =============

Every figure below rests on these views and is an estimate. The window
row of the partition LEF was also narrowed for this run (section 2), so
that its pins can be reached.

2. Pin Access of the Partition Window Row
=========================================

``pin_access`` stops on the placed database before any clock tree is
built::

   [ERROR DRT-0073] No access point for u_part4/clk (psrt_part).
   [ERROR DRT-0073] No access point for u_part0/clk (psrt_part).

The router computes access once for each class of identical instances,
and the first failing pin of a class stops it, so the message names only
the first partition of each row and the first failing pin in the order of
the LEF. The fault is not in ``clk`` alone. With ``clk`` disconnected,
``pop_bin_end[0]`` fails next, and with all 151 pins of the window row
disconnected the pin access completes. Removing the power grid does not
help, and no cell lies within 1 um of the pins.

The window row and ``clk`` are placed one by one with a pin size of
24 x 120 nm, while ``place_pins`` gives every other pin 18 x 37 nm. The
kit's M3 allows only the widths of its width table (18, 90, 162 nm and
so on), together with RECTONLY and RIGHTWAYONGRIDONLY, so an 18 nm wire
cannot join a 24 nm pin. The following experiments on ``rst_n``, a pin of
the same edge that is reached, confirm it.

=============================== =============================
``rst_n`` pin shape             Pin access
=============================== =============================
18 x 37 nm (as placed)          complete
24 x 37 nm                      DRT-0073 on ``rst_n``
18 x 120 nm                     complete
=============================== =============================

The partition must place its window row and ``clk`` with a pin width of
18 nm (M3's minimum width) at the same centres, that is
``-pin_size {0.018 0.12}`` in the partition's pin stage. For this run the
development LEF was narrowed in the same way (151 pins, centres kept), and
with it pin access completes. The tree stage now reads the partition LEF
again (``TOP_PART_LEF``) in place of the one that synthesis stored, and
stops when a partition pin is not of its layer's width. On the partition
LEF as written it fails::

   151 partition pins are not of their layer's width, first {clk (M3, 0.024 um)} ...

3. Clock Tree
=============

The tree stage (``logs/cts.log``) built one tree to the eight partition
``clk`` pins and one to the 2,167 top registers, delayed by six buffers so
that both arrive together with the partition's own latency. Two changes
were made against the stage of run T3.

- The clock multiplexer is resized from ``AO21x1`` to ``AO21x2`` (81 ps to
  69 ps into the root buffer).
- The tree builder drove four partition pins from one buffer over up to
  150 um of wire, with 239 ps of slew at ``u_part4/clk`` (SS). A
  ``repair_clock_nets -max_wire_length 60`` after the tree added 13
  buffers on 8 nets, and the slew at the partition pins is now 84 to
  113 ps (SS, placement parasitics).

The root nets are built without a non-default rule, because with one the
global router reran its overflow passes once for every such net
(GRT-0273, 42 passes in 27 minutes before it was stopped).

The table gives the latest arrivals with the 5% late derate after the
stage, with placement parasitics and the clock estimated on M5.

========================= ============= ============= ============= =============
Arrival                   First tree SS Final tree SS First tree FF Final tree FF
========================= ============= ============= ============= =============
Partition ``clk`` pins    276 to 328 ps 253 to 317 ps 172 to 223 ps 161 to 204 ps
Plus own latency          456 to 508 ps 434 to 497 ps 295 to 346 ps 284 to 326 ps
Top registers             459 to 505 ps 433 to 512 ps 277 to 321 ps 264 to 318 ps
Skew over the block       52 ps         79 ps         69 ps         63 ps
Insertion, latest         508 ps        512 ps        346 ps        326 ps
========================= ============= ============= ============= =============

The slack after the tree, hold repair (1,630 buffers) and 370 wire
buffers is given below. Setup repair was skipped, because the miss is
over 100 ps.

=================== ============ ============
Figure              SS           FF
=================== ============ ============
Setup WNS           -211.7 ps    +274.2 ps
Setup TNS           -40.0 ns     0
Hold WNS            +33.4 ps     +10.0 ps
=================== ============ ============

The worst path is the window loop from ``u_part4`` through its pop
slice, the room merge and the slice of ``u_part0`` (-215.5 ps in the
first tree). Its data path is 1,404 ps, of which about 400 ps are the
wire buffers of the two crossings of the spine. The placed WNS of run
T4 (-69.9 ps) had ideal clocks. Here the launching partition is clocked
41 ps after the capturing one, and the rest of the loss of 146 ps was
not broken down.

The stage took 4 min 16 s.

4. Global Route
===============

With the adjustments of run T3 the global routing of this placement does
not converge. The congestion report of a routing with three overflow
iterations on the first tree (clock on M4 to M7, adjustments 0.50 on M2,
0.35 on M3, 0.20 on M4 and M5, 0.05 on M6 and M7, 2 min 11 s) gives::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         387897   138939     35.82%         5 /  0 /  5830
   M4         558102   207992     37.27%         8 /  0 /  8642
   M6        1003212   251472     25.07%         8 /  0 / 37397
   Total     5076116   927277     18.27%        24 / 10 / 52236

Nearly all overflow is horizontal and lies between x = 150 and 320 um,
in the spine and over the partitions up to about 25 um from it. The
overflow of the report file is summed below by region.

============ ============ ============ ============ ============
x (um)       120 to 160   160 to 240   240 to 320   elsewhere
============ ============ ============ ============ ============
North row    112          3,887        3,381        0
Spine        146          3,363        3,936        7
South row    52           3,407        3,317        1
============ ============ ============ ============ ============

The demand comes from the placement. The pop slices lie between x = 277
and 331 um beside the slot sequencers (run T4), so the window wires of
the west partitions of both rows cross the die centre, where the room
merge, skip and splice also sit. At x = 260 um, 1,421 nets have pins on
both sides. Over the partitions M6 is the only horizontal layer, and the
router detours a spine net only within a limited box, so these wires
reach M6 only within about 25 um of the spine. There the gcells were
full on every horizontal layer (M2 15 tracks against 17 used, M4 12
against 14, M6 9 against 10 to 13). In the spine M2 holds almost half of
the horizontal tracks, and the adjustment of 0.50 took half of them
away.

The routings below ran on the final tree with three overflow iterations
(``scratch/gr*.log``), except where noted.

=============================== ========== ========== =========== ===========
Adjustments (M2, M3, M4-M5,     Overflow   Insertion  Skew (SS)   Setup WNS
M6-M7), layers                                        
=============================== ========== ========== =========== ===========
0.50, 0.35, 0.10, 0; M2 to M7   21,361     623 ps     157 ps      -328.4 ps
0.50, 0.35, 0.10, 0; CUGR       35,370     1,174 ps   664 ps      -745.4 ps
0.50, 0.35, 0.10, 0; M2 to M8   0          525 ps     88 ps       -176.7 ps
0, 0, 0, 0; M2 to M7            455        563 ps     121 ps      -273.5 ps
=============================== ========== ========== =========== ===========

The routing with M8 breaks the routing rule of the floorplan and was run
only to locate the shortage. It converged in its first pass (1 min 34 s,
M8 6% used), and the tree stayed within 13 ps of its estimate. The
platform gives M8 no resistance, so its slack is optimistic. Without any
adjustment the overflow falls from 21,361 to 455 in the same three
iterations, so ``groute.tcl`` now holds no tracks back. A stage with the
adjustments of run T3 and 50 iterations was stopped after 13 of them in
20 minutes (1 to 4 minutes each).

The stage as now written (``logs/groute.log``, no adjustments, 50
iterations allowed) reached zero overflow in 7 min 48 s::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         813365   237760     29.23%         0 /  0 /  0
   M4         745440   217690     29.20%         0 /  0 /  0
   M6        1255083   147095     11.72%         0 /  0 /  0
   Total     6755091   813055     12.04%         0 /  0 /  0

The table compares its figures, before the repairs on routed parasitics,
with those after the tree and with run T3.

========================= ============= ============= ============= =============
Figure                    T3b, SS       T7 tree, SS   T7 route, SS  T7 route, FF
========================= ============= ============= ============= =============
Overflow                  37,255        n/a           0             0
Partition ``clk`` pins    331 to 368 ps 253 to 317 ps 290 to 350 ps 186 to 224 ps
Plus own latency          631 to 668 ps 434 to 497 ps 470 to 530 ps 309 to 347 ps
Top registers             636 to 795 ps 433 to 512 ps 482 to 583 ps 298 to 382 ps
Skew over the block       164 ps        79 ps         113 ps        84 ps
Insertion, latest         795 ps        512 ps        583 ps        382 ps
Setup WNS                 -510.9 ps     -211.7 ps     -311.4 ps     +240.7 ps
Hold WNS                  -21.7 ps      +33.4 ps      +1.3 ps       -13.2 ps
========================= ============= ============= ============= =============

Insertion now holds the limit of 595 ps, but the skew at SS is 13 ps over
the limit of 100 ps, because the register tree spreads by 101 ps once
routed (79 ps estimated). Setup loses 100 ps to the routed wires of the
window loop.

The repairs on routed parasitics then made setup worse. With
``-max_wire_length 40``, ``repair_design`` put 2,212 buffers on 1,708
nets, well below the length that the tool itself gives for this buffer::

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0038] Inserted 2212 buffers in 1708 nets.
   groute: setup repair skipped, worst slack -535.4 ps

The stage ended as follows (34 min 2 s, ``logs/groute.log``). The
incremental routes reported no congestion, and ``check_antennas`` found
nothing, as the kit has no antenna rules.

=================== ============ ============
Figure (end)        SS           FF
=================== ============ ============
Setup WNS           -535.3 ps    +180.7 ps
Setup TNS           -116.9 ns    0
Hold WNS            +20.6 ps     +0.2 ps
Insertion, latest   571 ps       376 ps
Skew over block     101.5 ps     78.6 ps
Design area         81,855 um2   85%
=================== ============ ============

The wire length limit of the routed repair must follow the tool's 151 um
(or the repair be left to timing repair) before the stage is run again.

With global-route parasitics the tree is slower than its estimate
wherever the routing is congested. With the adjustments of run T3 the
registers were reached at up to 645 ps. The slowest leaf,
``clkbuf_leaf_13_clk_regs``, is reached 174 ps after the buffer that
drives it, across a net of 90 fF that detours through the congested
region.

5. Open Points
==============

The following points are open. No detailed route, final database, GDS,
hand-off views or routed picture exist for this placement.

- The partition must place its window row and ``clk`` 18 nm wide. Until
  then every top run needs the narrowed development LEF, and the merged
  GDS would hold 24 nm pins under 18 nm wires.
- Without adjustments the spine's M2 is open to the global router up to
  its last track, at 84% placement density, so detailed routing there may
  be slow or leave violations. The lasting cure is less horizontal demand
  at the spine centre: each pop slice beside its own partition's window
  pins, so that only the room of the token owner crosses the die (the
  regions of run T5, at a cost in timing), or a taller spine. Both change
  the placement or the floorplan and are not settled here.
- At global route the insertion is 583 ps at SS (571 ps after the
  repairs), within the limit, and the skew 113 ps (101.5 ps), over it. The register tree's leaf
  nets at the spine centre detour around the congestion. The partition
  pins see 84 to 113 ps of slew at SS, so the typical-corner limit of
  60 ps at clock pins is not yet shown to hold.
- The window loop misses by 212 ps after the tree and by 311 ps at
  global route. It needs the RTL change named in the record of runs T4
  and T5.
- Setup repair after the tree and at global route was skipped, because
  the miss is over 100 ps. The routed ``repair_design`` with a wire
  length limit of 40 um cost 224 ps of setup.
- The detailed route, final and views stages were not run on this
  placement. ``droute.tcl`` now places filler before routing, and no
  longer gives ``detailed_route`` the layer options that this OpenROAD
  rejects (DRT-0511 on ``pin_access``).
