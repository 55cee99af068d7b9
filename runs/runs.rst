..
   ==========================================================================
   runs.rst : table of flow runs of both levels
   ==========================================================================

==========
Flow Runs
==========

1. Run Table
============

Each row below is one run of the flow at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 35 ps setup uncertainty and ideal clocks, because no
clock tree is built yet. Hold is read before the clock tree and hold
repair, so it is only a pointer. Overflow is that of global routing where
it was run, else the placer's routing congestion estimate. The commit is
that of the RTL and scripts that the run used.

======= ============= ========= ======== ========= ======== ========== ===== ============ ===========
Run     Level         Stage     WNS (ps) TNS (ps)  Hold     Overflow   DRC   Design area  Commit
======= ============= ========= ======== ========= ======== ========== ===== ============ ===========
P1      ``psrt_part`` dplace    -11.2    -22.4     -9.6     not run    n/a   5,869 um2    0df0833
P2      ``psrt_part`` dplace    -13.0    -103.9    -9.6     not run    n/a   5,861 um2    e8fd471
T1      ``psrt_top``  place     -211.1   -28,900   not read not run    n/a   see record   ea99ef6
T2      ``psrt_top``  place     -152.3   -17,229   not read not run    n/a   81,130 um2   e8fd471
======= ============= ========= ======== ========= ======== ========== ===== ============ ===========

T1 used stand-in partition views (a port-accurate abstract from a scratch
floorplan and a Liberty model made from the budgets), so its figures are
estimates of the top's own paths only.

2. Records
==========

The runs that decided something have a record of their own.

========================== ===================================================
Record                     Decision
========================== ===================================================
``part_place_p1.rst``      Partition outline at 54% from the first synthesis,
                           placed timing within 5% of the period
``top_place_t1.rst``       The window loop misses in the top's splice logic,
                           not in the flow
``part_place_p2.rst``      Power recovery after repair brings SLVT under 35%
``top_place_t2.rst``       With the real views the skip and the wire of the
                           window loop set the top's slack
========================== ===================================================
