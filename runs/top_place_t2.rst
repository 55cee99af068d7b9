..
   ==========================================================================
   top_place_t2.rst : top placement with the real partition views
   ==========================================================================

===================================================
Run T2: Top Placement with the Real Partition Views
===================================================

1. Run
======

``make place-top`` at commit e8fd471, 4 threads, with the abstract of the
placed partition (run P1 views: LEF of 99.792 x 96.12 um and Liberty at
each corner). The splice path is now the module ``psrt_pop_count``, which
synthesis keeps apart so that it is mapped for delay. The die is
431.946 x 225.18 um with 8.1 um channels and a 24.3 um spine.

2. Results
==========

The table compares the top's placed timing with run T1.

======================== ================== ====================
Figure                   T1 (stand-in)      T2 (real views)
======================== ================== ====================
WNS                      -211.1 ps          -152.3 ps
TNS                      -28.9 ns           -17.2 ns
Window loop, worst       -211.1 ps          -71.6 ps
Utilization              80%                84%
======================== ================== ====================

3. Paths
========

The window loop now holds 8 logic levels (about 350 ps), but its wires
cost 285 ps out and 230 ps back for ``u_part4``, the partition farthest
west in the lower row, because the placer put ``psrt_pop_count`` at the
spine centre::

   u_part4/win_head_end[1] (psrt_part)              261.6
   wire14790/Y (BUFx3_ASAP7_75t_SL)                 546.7
   u_pop_count/_1624_/Y (OR3x1_ASAP7_75t_SL)        894.2
   u_part4/pop_count[1] (psrt_part)                1126.2
   slack (VIOLATED)                                 -71.6

The worst endpoints are the skip's search cursor and token of slot 0
(-152.3 ps): ``win_next_tag`` of ``u_part0`` arrives at 270 ps, crosses
240 ps of buffered wire to the spine centre and then about 20 levels of
the skip's search logic.

4. Next
=======

- Place each partition's share of ``psrt_pop_count`` (tag compares and
  candidate counts) beside its ``win_`` pins, as the plan's floorplan asks,
  so only the one-hot selects travel along the spine.
- Register the run status of the far partitions for the skip, or split
  the skip's search over two cycles, which the alternating slot arbiter
  allows because each slot emits at most every other cycle under load.
