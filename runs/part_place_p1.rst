..
   ==========================================================================
   part_place_p1.rst : first placed partition
   ==========================================================================

==============================
Run P1: First Placed Partition
==============================

1. Run
======

``make dplace-part abstract-part`` at commit 0df0833 (RTL) with the flow
of commit 0284187, 6 threads. The full partition RTL synthesized to 37,960
cells and 4,448 um2 of cell area with 3,050 flops, against the
specification's estimate of 22,000 cells and its ceiling of 44,000. The
32-entry run lists are the largest part, about 10,000 cells a queue.

2. Floorplan
============

The width is held at 99.792 um to keep the window pins near the splice,
and the height follows from the cell area at 54% of the free core:
96.12 um (178 row pairs). Utilization was 53.9% at the floorplan and 63%
after scan replacement and repair. The macros sit in the middle band, each
queue's outer bank flush with the core edge and a 20 um logic channel
between the banks of a queue.

3. Timing
=========

Repair took the placed worst slack from -332 ps to +0.1 ps at global
placement, and legalization left -11.2 ps. The worst paths of the detailed
placement are listed below.

========================================================== =========
Path                                                       Slack (ps)
========================================================== =========
write pointer bit 0 to bank 0 write mask (queue 0)         -11.2
pop select to run-list offset (queue 1)                    -4.3
write pointer to bank 0 write mask (queue 1)               -3.7
head window record to ``win_id[44]``                       -2.1
========================================================== =========

The first path is a fan-out problem, not logic depth. One NAND2 drives the
32 mask pins of one half word, which lie along the 33.6 um pin edge of the
macro, and repair answered with a chain of 25 slew buffers in series::

   3 6.9 115.5 88.3 387.1 ^ g_queue[0].u_queue._0792_/Y (NAND2x1_ASAP7_75t_R)
   2 6.3  30.0 35.1 422.2 ^ load_slew120/Y (BUFx3_ASAP7_75t_SL)
   ...
   2 6.0  25.3 26.9 989.4 ^ load_slew99/Y (BUFx3_ASAP7_75t_SL)

The fix is a registered, duplicated mask per half word in the queue, or a
buffer tree placed by the flow along the pin edge.

4. Open
=======

- SLVT cells are 37.1% of the partition (14,163 of 38,133), over the
  specification's 35%. LVT first in the Vt list, or power recovery after
  repair, is the next step.
- Global routing was not run, so congestion is unchecked. The placer's
  estimate peaked at 1.26 in the top 0.5% of tiles.
- Shift mode was not timed in the flow, and hold repair waits for the
  clock tree. The hold figure before the tree is -9.6 ps.
- No clock gates were inserted.
