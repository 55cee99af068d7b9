..
   ==========================================================================
   integration.rst : notes for placing the sorter in the GPU
   ==========================================================================

================================
Inveraray-PSRT Integration Notes
================================

1. Views
========

The sorter is a hard block of about 432 x 164 um, built from eight copies
of the partition ``psrt_part`` and the merge top ``psrt_top``. It ships in
two revisions, because the GPU floorplan that moves the raster front end
awaits approval. The ECO revision moves the replay link to the south edge (section
6). Every view below is written by ``make handoff`` for each revision, into
the hand-off folders that the Makefile's variables name.

================ ==============================================================
View             Content
================ ==============================================================
GDS              Layout of the whole block, partitions and SRAMs included
LEF              Abstract of ``psrt_top`` (outline, pins, obstructions up to M7)
                 and of ``psrt_part``
Liberty          Timing views of ``psrt_top`` and ``psrt_part`` for each corner
                 of the kit (SS, TT and FF)
Netlist          Final Verilog netlist of the top and of the partition
SPEF             Extracted parasitics of the top and of the partition
SDC              Constraints of modes ``func`` and ``shift``
================ ==============================================================

The sign-off report of each revision states which targets it met.

2. Clocks and Modes
===================

The block has two clocks and two modes, as given below.

============== ============================================================
Item           Value
============== ============================================================
``gpu_clk``    800 MHz, the functional clock
``scan_clk``   100 MHz, used only in scan shift
Mode ``func``  ``scan_mode`` = 0, ``scan_en`` = 0
Mode ``shift`` ``scan_mode`` = 1, ``scan_en`` = 1
Insertion      At most 595 ps from the ``gpu_clk`` pin to any register,
               latest derated arrival (560 ps planned)
Skew           At most 100 ps over the registers of all levels
============== ============================================================

Both clock pins lie on the north edge, in the channel between partitions 1
and 2. Every port budget counts from the mean arrival of ``gpu_clk`` at the
block's port registers, so the GPU clock tree must deliver the clock of
each neighbour balanced to that arrival. The ECO revision keeps every clock
cell of the base revision in place, so its insertion delay moves only with
the rerouted wires.

3. Reset
========

``rst_n`` is asynchronous and active low. It must stay low for at least 16
``gpu_clk`` cycles while ``gpu_clk`` runs, because the reset is synchronized
and applied synchronously inside the block. The internal reset ends at most
4 cycles after ``rst_n`` rises. While it lasts, ``core<k>_ready``,
``dst_ready`` and ``rp_valid`` are low, and everything in flight is lost.
The cores, the distributor and the front end restart from a new pass after
reset, as section 6 of the interface definition states.

4. Pins
=======

The pins are grouped by interface on the sides listed below. The pin order
within each group is that of the LEF of the revision.

========================= ===== ==============================================
Interface                 Pins  Side
========================= ===== ==============================================
``core0_`` to ``core3_``  284   North edge, over the west half of partitions
                                0 to 3
``core4_`` to ``core7_``  284   South edge, over the west half of partitions
                                4 to 7
``dst_``, ``rst_n``,      57    West edge, at the spine
``scan_``
``rp_``                   100   Base: east edge, at the spine. ECO: south
                                edge, over the east half of partition 7
``gpu_clk``, ``scan_clk`` 2     North edge, between partitions 1 and 2
========================= ===== ==============================================

The block uses every routing layer up to M7, so GPU wires cross it on M8
and M9 only.

5. Power
========

The block's supply pins are the VDD and VSS straps on M7, over the whole
die, with M6 straps beneath them. Each partition has its own grid of M1 and
M2 rails and M5 straps, which the top grid joins from M6. The GPU grid
connects to the M7 straps from M8. A band of four wide M6 straps in each
partition row joins the middles of the partitions' M5 straps to the M7
straps, in both revisions, and keeps out of the east half of ``u_part7``.

The table below gives the static drop that sign-off measured in each
revision, with each partition at the 43.06 mW of its own run.

============ ============ ============ ======================
Revision     VDD          VSS          Run
============ ============ ============ ======================
Base         1.319%       1.365%       T23
ECO          1.319%       1.365%       E5
Partition    0.388%       0.382%       P16
============ ============ ============ ======================

The static IR drop is at most 3% per rail inside the block, shared as 1.5%
in the top grid and 1.5% in each partition, with each SRAM taken at 4 mW.
It is measured with the supply fed at the block's M7 pins, so the drop of
the GPU grid above them comes in addition.

6. ECO Revision
===============

6.1 Differences
---------------

The ECO revision differs from the base revision only as listed below. It
is made by a script on the routed base database and is checked for
equivalence with the frozen RTL.

========================= ============================ ==========================
Item                      Base                         ECO
========================= ============================ ==========================
``rp_`` pins              East edge, at the spine      South edge, over the east
                                                       half of partition 7, in
                                                       the front end's order
Replay link budget        625 ps in, 625 ps out        812 ps in, 812 ps out
Core-link input budget    500 ps                       560 ps
Clock tree                built                        frozen, no clock cell
                                                       added, moved or resized
Cells added or moved                                   at most 3% of the top,
                                                       1% of each partition
========================= ============================ ==========================

The outline, the partition pins, every other block pin, the budgets of the
distributor link and the core-link outputs, and the latency bound are the
same in both revisions. The partitions are the same layout in both, so
their views are delivered unchanged.

6.2 Replay pin map
------------------

The 100 replay pins of the ECO revision stand on the south edge on M5, each
0.024 um wide and 0.084 um deep, at a pitch of 0.48 um. The pin at position
n of the order (n = 0 to 99) is centred at x = 378.924 + 0.48 n um. The
order runs from west to east as listed below.

========== ====================================================== ====================
Positions  Pins, west to east                                     x (um)
========== ====================================================== ====================
0 to 3     ``rp_ready``, ``rp_valid``, ``rp_slot``, ``rp_last``   378.924 to 380.364
4 to 27    ``rp_keep[0]``, ``rp_first[0]``, ``rp_id[0]`` to       380.844 to 391.884
           ``rp_id[21]``
28 to 51   ``rp_keep[1]``, ``rp_first[1]``, ``rp_id[22]`` to      392.364 to 403.404
           ``rp_id[43]``
52 to 75   ``rp_keep[2]``, ``rp_first[2]``, ``rp_id[44]`` to      403.884 to 414.924
           ``rp_id[65]``
76 to 99   ``rp_keep[3]``, ``rp_first[3]``, ``rp_id[66]`` to      415.404 to 426.444
           ``rp_id[87]``
========== ====================================================== ====================

The nearest other pins are those of core link 7, which end at x = 375.648
um. The replay wires inside the block run over the east half of partition
7 on M6 and M7, so the GPU must route the front end's link to these pins
from below the block's south edge.

6.3 Budgets
-----------

The port budgets of the ECO revision are given below. Each counts from the
mean arrival of ``gpu_clk`` at the block's port registers, as in the base
revision.

===================== ============ ============
Interface             Input        Output
===================== ============ ============
Core link k           560 ps       500 ps
Distributor link      625 ps       625 ps
Replay link           812 ps       812 ps
Scan (shift mode)     40% of 10 ns 40% of 10 ns
===================== ============ ============

6.4 Clocks and reset
--------------------

Clocks, modes and reset are those of sections 2 and 3. The ECO adds,
moves and resizes no clock cell, so the tree's insertion and skew change
only through the wires that the ECO routes again beside it.

6.5 Timing views
----------------

Each revision has its own hand-off folder with the LEF, the Liberty of
each corner (SS, TT and FF), the netlist, the SPEF of each corner and the
SDC of each mode, for the top and for the partition. The top's Liberty is
written from the routed layout with the revision's functional SDC, without
derates and without a driving cell on the clock ports. The SPEF is the
same at every corner, because the kit has one set of extraction rules.

The register files inside the partitions have a typical view only. Every
timing figure of both revisions, in the Liberty views, in the sign-off
reports and in the plan, therefore rests on that typical view and is an
estimate.

7. Link Rules
=============

The neighbours must keep the link rules of the interface definition. The
rules that most often matter at integration are listed below by section.

=============== ==============================================================
Neighbour       Rules (interface definition section)
=============== ==============================================================
Cores           Beat fields and bin ends (3.1). Grant rule, in which
                ``ready[s]`` high in cycle n allows one beat of slot s in
                cycle n+1 (3.2). Nothing sent for a bin once disabled (4.5).
Distributor     Packet encoding (4.2). BATCH in tag order, and RETIRE before
                a BATCH that lies 256 or more tags ahead (4.3). No batch
                retired while a bin holds its records (4.4). CORE_EN sent
                before the affected cores send that bin (4.5).
Front end       Valid/ready handshake (5.1), beat fields (5.2), and order
                within a slot, with no order between slots (5.3). The
                latency bound of 9 cycles holds under the conditions of 5.4.
=============== ==============================================================

The constraints assume every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 10 fF.
