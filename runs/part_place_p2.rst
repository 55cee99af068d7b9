..
   ==========================================================================
   part_place_p2.rst : partition placement with power recovery
   ==========================================================================

==================================================
Run P2: Partition Placement with Power Recovery
==================================================

1. Cause and Fix
================

Run P1 left 37.1% of the partition's cells in SLVT, over the
specification's 35%. Synthesis maps with all three Vt flavours and picks
SLVT wherever it is faster, and repair adds more. The global placement
stage now ends with ``repair_timing -recover_power 100``, which moves
cells with setup slack back to LVT or RVT. The RTL is unchanged from P1.

2. Results
==========

The table compares the two runs at detailed placement (SS, ideal clocks).

=================== ============ ============
Figure              P1 (0df0833) P2 (e8fd471)
=================== ============ ============
SLVT cells          14,163       11,911
SLVT share          37.1%        31.2%
RVT share           49.1%        54.6%
LVT share           13.8%        14.1%
Design area         5,869 um2    5,861 um2
Utilization         63%          62%
WNS                 -11.2 ps     -13.0 ps
TNS                 -22.4 ps     -103.9 ps
=================== ============ ============

The worst paths are the same as in P1: the write pointer to the write mask
of bank 0 of each queue (-13.0 and -9.6 ps), then the registered pop
select to the fetch pointer. The slack stays within 5% of the period, the
target at placement. ``make check-part`` passed on this database (two
chains of 1,525 flops each). Global routing was not run.
