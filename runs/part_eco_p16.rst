..
   ==========================================================================
   part_eco_p16.rst : slew repair of the routed partition
   ==========================================================================

=====================================================
Run P16: Slew Repair of the Routed Partition
=====================================================

1. Cause
========

Sign-off of run P15 passed every check of the partition but the slew
limit of the Liberty files (320 ps), which five pins broke at SS.

.. code-block:: text

   g_queue[1].u_queue._0720_/A2   0.320000  0.334220  -0.014220 (VIOLATED)
   g_queue[1].u_queue._0788_/B    0.320000  0.334213  -0.014213 (VIOLATED)
   g_queue[0].u_queue._0713_/A2   0.320000  0.333965  -0.013965 (VIOLATED)
   g_queue[0].u_queue._0781_/B    0.320000  0.333959  -0.013959 (VIOLATED)
   u_input._167_/Y                0.320000  0.333202  -0.013202 (VIOLATED)

All five pins lie on one net, ``u_input.beat_data[4]``. Its driver,
``u_input._167_``, is an ``INVx1`` in RVT at (39.7, 58.6) um, and it
drives the write data of both queues' register-file columns at the two
side edges (x = 10.4 um and x = 89.0 um), so 78 um of wire (19.5 fF of
21.6 fF in all). Global route repaired slew with a 15% margin against the
estimated wires, and the routed wire came out longer than the estimate.

2. Fix
======

The partition's ECO stage (``flow/psrt_part/eco.tcl``, 4a3f66e) now also
gives the driver of every net whose worst pin slew is above 90% of the
limit (288 ps) a faster flavor of the same cell, one step at a time, as
long as the driver's pins keep 20 ps of hold slack at both corners. A
flavor shares its cell's layout, so no cell moves and no wire changes.
The choice was made on the extracted wires of the routed database. A
probe on P15's final database gave these slews for the driver of
``u_input.beat_data[4]``.

=================== ============= ============= ===============
Driver              Worst slew    Setup slack   Hold slack, FF
=================== ============= ============= ===============
``INVx1`` RVT (P15) 334.2 ps      +626.0 ps     +89.9 ps
``INVx1`` LVT       275.6 ps      +669.5 ps     +79.3 ps
``INVx1`` SLVT      241.3 ps      +696.8 ps     +71.9 ps
``INVx2`` RVT       183.2 ps      +711.7 ps     +64.4 ps
=================== ============= ============= ===============

A larger cell would need a new route, so the flavor is used. The stage
moved 21 drivers (``u_input`` inverters and queue write-data ``AO21x1``
cells, all RVT to LVT), 70 swaps with the setup swaps, and left no net
over 288 ps. The figures that the stage printed after the swaps first
read -292.9 ps at SS, while the final stage's new extraction of the same
database read +10.1 ps: the parasitics left in the session after the
swaps were not the extracted ones. The stage now reads the SPEF again
before it reports, and then reads +10.1 ps. The swaps were the same in
both runs, line for line.

3. Result
=========

P16 is P15's detailed route taken through the ECO stage of 4a3f66e, the
final stage, the stream and the views, on the partition's pinned thread
counts. Its LEF and the Liberty of every corner equal P15's, so the top's
floorplan, routes and timing against the views stand.

=============================== ================ ================
Figure (sign-off)               P15              P16
=============================== ================ ================
Pins over the 320 ps slew limit 5 (334.2 ps)     0 (worst 285.6 ps)
Setup WNS, func SS              +6.7 ps          +6.7 ps
Hold WNS, func FF               +20.3 ps         +20.4 ps
SLVT share of the partition     34.6%            34.6%
LVT share of the partition      13.3%            13.3%
Power                           43.06 mW         43.06 mW
Router violations, DRC, LVS     0, clean, clean  0, clean, clean
=============================== ================ ================

The first sign-off run of P16 (``--record``) failed only on the pending
row of the slew limit, under which nothing failed any more, and the row
was removed. The second, ``signoff run signoff/psrt_part.toml -j 6``
(excerpt ``signoff_p16.txt``), ended with SIGNOFF PASS: 29 checks passed
and 5 had nothing to judge (frozen, antenna, rebuilt, levels, faults),
the record check among the passes. The hold margin at FF (+20.4 ps) covers the 4 to 6 ps by
which flat timing reads hold inside a block worse than the block alone.

4. Not Done
===========

The two markers that P15's detailed router left in queue 0 (M3 spacing
of ``g_queue[0].u_queue.u_runs._02582_`` to VSS and a V4 cut spacing on
``_00081_``, within 2 um of each other among four input buffers, nine
hold buffers and flops with no filler between them) are still in the
route. Sign-off counts no router violation and its DRC finds none, but
the router does not end at 0. Moving those cells apart needs a new
detailed route of the partition (about 2 h 15 min), which was not run.
